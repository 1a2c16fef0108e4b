# Hand-off views of a routed level at one corner
source flow/corners.tcl
set corner $::env(CORNER)
set out_dir $::env(HANDOFF_DIR)
set top_level [info exists partition_modules]
read_corners [list $corner]
if {$top_level} {
  source flow/top_views.tcl
  read_partition_views [list $corner]
}
read_db $build_dir/final.odb

# A driving cell on the clock port would count into every arc of the view
set ::no_port_drivers 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $::env(SDC)

# The kit has one set of extraction rules, which serves every corner. The
# session of the abstract corner also writes the netlist, and the top's LEF.
write_spef $out_dir/${level}_$corner.spef
if {$top_level} {
  write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib
}
if {$corner eq $abstract_corner} {
  write_verilog -remove_cells [concat $tap_master $fill_cells] $out_dir/$level.v
  if {$top_level} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
  }
}
