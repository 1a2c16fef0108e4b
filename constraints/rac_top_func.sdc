# rac_top, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 677.9 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The partitions' SRAMs take the partitions' own 10% each way. Their cells
# are read only in flat timing, where the partitions' netlists stand in for
# the views, which carry the derate already.
set partition_srams [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x32}]
if {[llength $partition_srams] > 0} {
  set_timing_derate -cell_delay -early 0.90 $partition_srams
  set_timing_derate -cell_delay -late 1.10 $partition_srams
}

# Scan shift and test mode are off in this mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Pin loads and drivers. Timing views of a block are written with
# no_port_drivers set to 1, because the driver on the clock pin would
# otherwise count into every arc of the view.
set_load 10 [all_outputs]
if {![info exists no_port_drivers] || !$no_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Client interfaces
set client_inputs [get_ports {client*_data client*_valid}]
set client_outputs [get_ports {client*_credit client*_credit_init}]
set_input_delay {*}$main_outside -max 270 $client_inputs
set_input_delay {*}$main_outside -min 0 $client_inputs
set_output_delay {*}$main_outside -max 305 $client_outputs
set_output_delay {*}$main_outside -min 0 $client_outputs

# Line interface
set line_outputs [get_ports {line_data line_valid}]
set_output_delay {*}$main_outside -max 305 $line_outputs
set_output_delay {*}$main_outside -min 0 $line_outputs

# Superframe sync
set_input_delay {*}$main_outside -max 370 [get_ports frame_sync]
set_input_delay {*}$main_outside -min 0 [get_ports frame_sync]

# AHB slave and interrupt
set ahb_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan pins. Chains 0 to 41 run on clk and chains 42 and 43 on fabric_clk.
set main_scan_in [get_ports {scan_in[*]}]
set fabric_scan_in [get_ports {scan_in[42] scan_in[43]}]
set main_scan_in [delete_from_list $main_scan_in $fabric_scan_in]
set_input_delay {*}$main_outside -max 100 $main_scan_in
set_input_delay {*}$main_outside -min 0 $main_scan_in
set_input_delay {*}$fabric_outside -max 100 $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
set main_scan_out [get_ports {scan_out[*]}]
set fabric_scan_out [get_ports {scan_out[42] scan_out[43]}]
set main_scan_out [delete_from_list $main_scan_out $fabric_scan_out]
set_output_delay {*}$main_outside -max 0 $main_scan_out
set_output_delay {*}$main_outside -min 0 $main_scan_out
set_output_delay {*}$fabric_outside -max 0 $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out

# A scan output carries the last register of its chain, which nothing
# samples while scan_en is 0. Its timing is checked in shift mode.
set_false_path -to [get_ports {scan_out[*]}]

# A scan input reaches only the scan pins of its chain's first flop (the
# layout check fails on any other load, at every level), and with scan_en
# at 0 every scan flop takes its functional input, so nothing that arrives
# on a scan input is captured in this mode. Shift mode times these paths.
set_false_path -from [get_ports {scan_in[*]}]

# Asynchronous resets. Each pin clears its reset synchronizer at once, and
# its domain leaves reset only when the synchronizer lets it go. The paths
# are bounded to one period of their own clock.
# Main reset: bounded to one main clock period
set_max_delay 677.9 -ignore_clock_latency -from [get_ports rst_n]
# Fabric reset: bounded to one fabric clock period
set_max_delay 2000 -ignore_clock_latency -from [get_ports fabric_rst_n]
# Release is retimed by the synchronizers, so removal needs no check
set_false_path -hold -from [get_ports {rst_n fabric_rst_n}]

# Clock domain crossings. Each one lands on a two-stage synchronizer or on
# payload flops that a synchronized handshake qualifies. We bound them to one
# main clock period, so the payload has settled long before its control is
# seen, and drop the hold checks, which a synchronizer does not need.
# Fabric to main: bounded to one main clock period
set_max_delay 677.9 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks clk]
# Main to fabric: bounded to one main clock period
set_max_delay 677.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fabric_clk]
# Fabric to main: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks clk]
# Main to fabric: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks fabric_clk]
