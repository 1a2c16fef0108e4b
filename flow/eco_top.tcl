# Clock balance and timing repair of the routed top on extracted wires, with
# the cells that change legalized and their nets routed again
source flow/corners.tcl
source flow/figures.tcl
source flow/top_views.tcl
source flow/eco_route.tcl
source flow/leakage.tcl
read_corners $timing_corners
read_partition_views $timing_corners
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

extract_routed
read_sdc $::env(SDC)
report_clock_times before $timing_corners
report_figures before $timing_corners

# The global routes left the partitions' branches up to 40 ps apart from
# what the routed wires give, so the delay cells are set once more here. The
# clock is routed and extracted again before any repair, which would
# otherwise time the new clock nets without their wires.
# The clock is balanced here alone, on extracted wires: the delay cells
# that earlier stages set on estimated and global-route wires were up to
# 50 ps off once routed, and only the ECO could take them out again. A delay
# cell and its new wires come out up to 20 ps off the step once routed, so
# further rounds set the rest.
foreach round {1 2 3} {
  set before [cell_states]
  global_route -start_incremental
  balance_clock_once [lindex $timing_corners 0]
  detailed_placement
  check_placement
  route_changes $before $build_dir/5_eco_drc.rpt
  extract_routed
  read_sdc $::env(SDC)
}
report_clock_times balanced $timing_corners
report_figures balanced $timing_corners

# Repair on the new clock, with the ECO's own margins. Flat timing counts an
# input's budget from the mean arrival of every register, partitions
# included, which lies later than the top's own mean, and its reference pin
# shares no tree with a top register: the inputs that top registers capture
# are repaired against a budget that is larger by that gap, and hold repair
# keeps to it too. The SDC is read again before the figures below.
set before [cell_states]
global_route -start_incremental
foreach {port budget} $flat_input_budgets {
  set_input_delay -max [expr {$budget + $flat_input_margin}] {*}[at_mean_arrival clk] [get_ports $port]
}
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin
detailed_placement
check_placement
route_changes $before $build_dir/5_eco_drc.rpt

# Leakage recovery keeps the repair's tighter budgets on the inputs that
# top registers capture
extract_routed
read_sdc $::env(SDC)
foreach {port budget} $flat_input_budgets {
  set_input_delay -max [expr {$budget + $flat_input_margin}] {*}[at_mean_arrival clk] [get_ports $port]
}
recover_leakage $leakage_margin
read_sdc $::env(SDC)

write_db $build_dir/5_eco.odb
write_def $build_dir/5_eco.def

report_clock_times after $timing_corners
report_figures after $timing_corners

set report $build_dir/5_eco_timing.rpt
report_checks -path_delay max -group_path_count 5 > $report
report_checks -path_delay min -group_path_count 5 >> $report
