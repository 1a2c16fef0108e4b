# Timing view of the routed partition at one corner, and its LEF abstract
source flow/corners.tcl
set corner $::env(CORNER)
read_corners [list $corner]
read_db $build_dir/final.odb

# A driving cell on the clock port would count into every arc of the view
set ::no_port_drivers 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_routed
read_sdc $::env(SDC)

write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib
if {$corner eq $abstract_corner} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
