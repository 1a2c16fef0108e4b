# Global route of the top, then timing repair on the routes' parasitics
source flow/corners.tcl
source flow/figures.tcl
source flow/top_views.tcl
read_corners $timing_corners
read_partition_views $timing_corners
read_db $build_dir/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

global_route -verbose -congestion_report_file $build_dir/4_groute_congestion.rpt
report_wire_length -summary

estimate_parasitics -global_routing
read_sdc $::env(SDC)
report_clock_times routed $timing_corners
report_figures routed $timing_corners


# Repair, then legalize and route again what moved. Hold is repaired in the
# ECO stage alone, on the extracted clock.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_clock_times repaired $timing_corners
report_figures repaired $timing_corners

set report $build_dir/4_groute_timing.rpt
report_checks -path_delay max -group_path_count 5 > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_design_area >> $report

write_db $build_dir/4_groute.odb
write_def $build_dir/4_groute.def
