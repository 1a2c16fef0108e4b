# Timing-driven placement, design repair and legalization
source flow/common.tcl
read_db $build_dir/2_stitch.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $routing_layers -]

global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# Placed timing at the slow corner
estimate_parasitics -placement
set report $build_dir/2_place_timing.rpt
report_checks -path_delay max -group_path_count 5 > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_design_area >> $report
puts "placed: WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps,\
  hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps with ideal clocks"
report_design_area

write_db $build_dir/2_place.odb
write_def $build_dir/2_place.def
write_def $build_dir/placed.def
write_verilog -remove_cells [list $tap_master] $build_dir/placed.v
