# Fill and the final database
source flow/corners.tcl
if {![info exists finish_from]} {
  set finish_from 5_route
}
read_db $build_dir/$finish_from.odb

filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $build_dir/final.v
