# Fill and the final database
source flow/corners.tcl
read_db $build_dir/5_eco.odb

filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $build_dir/final.v
