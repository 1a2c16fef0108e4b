# Timing repair of the routed partition on extracted wires, with the cells
# that it changes legalized and their nets routed again. Fill follows.
source flow/corners.tcl
source flow/figures.tcl
source flow/eco_route.tcl
source flow/leakage.tcl
read_corners $timing_corners
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $routing_layers -]

extract_routed
read_sdc $::env(SDC)
report_figures before $timing_corners

set before [cell_states]
global_route -start_incremental
foreach action $eco_actions {
  switch $action {
    setup {
      repair_timing -setup -setup_margin $setup_margin
    }
    hold {
      repair_hold $hold_margin
    }
    default {
      error "unknown ECO action '$action'"
    }
  }
}
detailed_placement
check_placement
route_changes $before $build_dir/5_eco_drc.rpt

extract_routed
read_sdc $::env(SDC)
recover_leakage $leakage_margin

write_db $build_dir/5_eco.odb
write_def $build_dir/5_eco.def

report_figures after $timing_corners

set report $build_dir/5_eco_timing.rpt
report_checks -path_delay max -group_path_count 5 > $report
report_checks -path_delay min -group_path_count 5 >> $report
