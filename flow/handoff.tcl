# Timing view and abstract of the routed top at one corner
source flow/corners.tcl
source flow/top_views.tcl
set corner $::env(CORNER)
set out_dir $::env(HANDOFF_DIR)
read_corners [list $corner]
read_partition_views [list $corner]
read_db $build_dir/final.odb

# A driving cell on the clock port would count into every arc of the view
set ::no_port_drivers 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_routed
read_sdc $::env(SDC)

# The model takes the flow's extraction, while the hand-off's netlist and
# SPEF are the sign-off's
write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib
if {$corner eq $abstract_corner} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
