# Power grid
source flow/common.tcl
read_db $build_dir/1_floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/grid_$grid_style.tcl

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/1_grid.odb
write_def $build_dir/1_grid.def
