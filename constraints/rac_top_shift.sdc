# rac_top, scan shift mode (ps, fF)

# Clocks. Both clock pins carry the 200 MHz shift clock.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name fabric_clk -period 5000 [get_ports fabric_clk]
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

# Scan shift in test mode
set_case_analysis 1 [get_ports {scan_en test_mode}]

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

# Functional pins keep their budgets of the functional mode
set client_inputs [get_ports {client*_data client*_valid}]
set client_outputs [get_ports {client*_credit client*_credit_init}]
set_input_delay {*}$main_outside -max 270 $client_inputs
set_input_delay {*}$main_outside -min 0 $client_inputs
set_output_delay {*}$main_outside -max 305 $client_outputs
set_output_delay {*}$main_outside -min 0 $client_outputs

set line_outputs [get_ports {line_data line_valid}]
set_output_delay {*}$main_outside -max 305 $line_outputs
set_output_delay {*}$main_outside -min 0 $line_outputs

set_input_delay {*}$main_outside -max 370 [get_ports frame_sync]
set_input_delay {*}$main_outside -min 0 [get_ports frame_sync]

set ahb_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan pins. Chains 0 to 41 run on clk and chains 42 and 43 on fabric_clk.
# A fifth of the shift period is left outside, and the rest covers the
# wire to the farthest channel.
set fabric_scan_in [get_ports {scan_in[42] scan_in[43]}]
set fabric_scan_out [get_ports {scan_out[42] scan_out[43]}]
set main_scan_in [delete_from_list [get_ports {scan_in[*]}] $fabric_scan_in]
set main_scan_out [delete_from_list [get_ports {scan_out[*]}] $fabric_scan_out]
set_input_delay {*}$main_outside -max 1000 $main_scan_in
set_input_delay {*}$main_outside -min 0 $main_scan_in
set_output_delay {*}$main_outside -max 1000 $main_scan_out
set_output_delay {*}$main_outside -min 0 $main_scan_out
set_input_delay {*}$fabric_outside -max 1000 $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max 1000 $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out

# Resets. Test mode hands both pins straight to the reset nets, and they
# stay released while the chains shift, so the paths are bounded to one
# shift period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n fabric_rst_n}]
# The tester changes the resets only between shifts, so removal needs no check
set_false_path -hold -from [get_ports {rst_n fabric_rst_n}]

# Clock domain crossings, bounded to one period as in the functional mode.
# No scan chain crosses between the domains.
# Fabric to main: bounded to one shift period
set_max_delay 5000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks clk]
# Main to fabric: bounded to one shift period
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fabric_clk]
# Fabric to main: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks clk]
# Main to fabric: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks fabric_clk]
