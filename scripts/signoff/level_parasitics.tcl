# Netlist and parasitics of one level from its latest database
set platform $::env(PLATFORM_DIR)
set database $::env(OWN_DATABASE)
set out_dir $::env(OWN_OUT)
source flow/config/common.tcl

foreach flavor $cell_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $database

# Wire RC as the flow sets it for the clock tree
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Routed databases are extracted, with the kit's one set of rules for every
# corner. The others are estimated from their global routes or placement.
switch -regexp -- [file tail $database] {
  {^(5_route|5_eco|final)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/parasitics.spef
  }
  {^4_} {
    estimate_parasitics -global_routing -spef_file $out_dir/parasitics.spef
  }
  default {
    estimate_parasitics -placement -spef_file $out_dir/parasitics.spef
  }
}
write_verilog -remove_cells [concat $tap_master $fill_cells] $out_dir/netlist.v
puts "parasitics of $database"
