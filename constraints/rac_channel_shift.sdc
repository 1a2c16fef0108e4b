# rac_channel, scan shift mode (ps, fF)

# Clock. The clock pin carries the 200 MHz shift clock.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation. The SRAM model has one view for every corner, so its
# cell delays take 10% each way.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Scan shift in test mode
set_case_analysis 1 [get_ports {scan_en test_mode}]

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

# Functional pins keep their budgets of the functional mode
set station_budget [expr {0.65 * 677.9}]
set station_inputs [get_ports {rst_n sf_start commit cfg_enable cfg_c cfg_n req_valid req_sof}]
set station_outputs [get_ports {ret_data ret_valid ev_drop ev_underrun fifo_fill}]
set_input_delay {*}$outside -max $station_budget $station_inputs
set_input_delay {*}$outside -min 0 $station_inputs
set_output_delay {*}$outside -max $station_budget $station_outputs
set_output_delay {*}$outside -min 0 $station_outputs

set client_inputs [get_ports {client_data client_valid}]
set client_outputs [get_ports {client_credit client_credit_init}]
# Tighter than the top asks, for the top's clock tree, as in the functional mode
set_input_delay {*}$outside -max 300 $client_inputs
set_input_delay {*}$outside -min -30 $client_inputs
set_output_delay {*}$outside -max 325 $client_outputs
set_output_delay {*}$outside -min 0 $client_outputs

# Scan pins. The scan pins of the top are on its west edge, up to 900 um
# away, so 40% of the shift period (the top's 20% and as much again for
# that wire) lies outside.
set_input_delay {*}$outside -max 2000 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 2000 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
