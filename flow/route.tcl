# Detailed route
source flow/corners.tcl
source flow/figures.tcl
read_corners $timing_corners
read_db $build_dir/4_groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal [join $routing_layers -]

lassign $routing_layers bottom top
detailed_route -output_drc $build_dir/5_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def

# Timing on extracted wires. The database is written first, because
# extraction drops the router's patches.
extract_routed
read_sdc $::env(SDC)
report_figures extracted $timing_corners
report_wire_length -summary

set report $build_dir/5_route_timing.rpt
report_checks -path_delay max -group_path_count 5 > $report
report_checks -path_delay min -group_path_count 5 >> $report
