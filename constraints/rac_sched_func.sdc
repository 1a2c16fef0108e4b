# rac_sched, functional mode (ps, fF)

# Clock
create_clock -name clk -period 677.9 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation. The SRAM model has one view for every corner, so its
# cell delays take 10% each way.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# Scan shift and test mode are off in this mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Pin loads and drivers. Timing views are written with no_port_drivers set
# to 1, because the driver on the clock pin would otherwise count into every
# arc of the view.
set_load 10 [all_outputs]
if {![info exists no_port_drivers] || !$no_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every pin meets a station of the top. Each port is registered inside, and
# the inside path is given 35% of the period, so 65% (440.6 ps) lies outside.
# The scan pins, which shift no data in this mode, take the same budget.
set station_budget [expr {0.65 * 677.9}]
set station_inputs [get_ports {rst_n sf_start commit cfg_* cal_wr_* ret*_data ret*_valid scan_in}]
set station_outputs [get_ports {req*_valid req*_sof line_data line_valid swap_done cal_select ev_* scan_out}]
set_input_delay {*}$outside -max $station_budget $station_inputs
set_input_delay {*}$outside -min 0 $station_inputs
set_output_delay {*}$outside -max $station_budget $station_outputs
set_output_delay {*}$outside -min 0 $station_outputs
