# rac_channel, functional mode (ps, fF)

# Clock
create_clock -name clk -period 677.9 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation. The SRAM model has one view for every corner, so its
# cell delays take 10% each way.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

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

# Ports to the top's stations. Every port is registered inside, and the
# inside path is given 35% of the period, so 65% (440.6 ps) lies outside.
# The scan pins, which shift no data in this mode, take the same budget.
set station_budget [expr {0.65 * 677.9}]
set station_inputs [get_ports {rst_n sf_start commit cfg_enable cfg_c cfg_n req_valid req_sof scan_in}]
set station_outputs [get_ports {ret_data ret_valid ev_drop ev_underrun fifo_fill scan_out}]
set_input_delay {*}$outside -max $station_budget $station_inputs
set_input_delay {*}$outside -min 0 $station_inputs
set_output_delay {*}$outside -max $station_budget $station_outputs
set_output_delay {*}$outside -min 0 $station_outputs

# Client pins. Each passes one port buffer in the top's band above the
# channel, so its budget is the top's (270 ps in, 305 ps out) plus 20 ps for
# that buffer and the few microns of wire down to the edge. The sign-off
# configuration holds the channel to those sums (290 and 325 ps).
set top_client_input 270
set top_client_output 305
set port_band_delay 20
set client_inputs [get_ports {client_data client_valid}]
set client_outputs [get_ports {client_credit client_credit_init}]

# The client inputs are timed tighter than that, in both directions. At the
# top these registers sit behind about 280 ps more clock tree than in the
# channel alone (SS), and the 5% derates on that trunk and the offset of
# each channel from the top's mean arrival take up to 36 ps of setup at SS
# and 31 ps of hold at FF that the channel alone does not see. The top's
# port buffer (16 ps at SS, 8 ps at FF) takes part of the setup allowance
# and gives back part of the hold one. The hold cells are two to three
# times slower at SS than at FF, so every ps of hold margin costs two to
# three of setup. Windows of -33 to -36 ps gave the top's own timing 3 to
# 12 ps of hold at FF but left flat timing short of setup at SS, whose
# reference lies later, so the window stays at -30 ps.
set client_setup_allowance 10
set client_hold_window -30
set_input_delay {*}$outside -max [expr {$top_client_input + $port_band_delay + $client_setup_allowance}] $client_inputs
set_input_delay {*}$outside -min $client_hold_window $client_inputs
set_output_delay {*}$outside -max [expr {$top_client_output + $port_band_delay}] $client_outputs
set_output_delay {*}$outside -min 0 $client_outputs
