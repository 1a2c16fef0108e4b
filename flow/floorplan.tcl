# Outline, macros, pins, keep-outs and taps
source flow/common.tcl
source flow/pins.tcl

# The partitions are blocks here. Empty modules that synthesis wrote for
# them would hide their LEF views, so they are left out of the netlist.
set netlist $::env(NETLIST)
if {[info exists partition_modules]} {
  set file [open $netlist]
  set text [read $file]
  close $file
  foreach module $partition_modules {
    regsub -all [string map [list NAME $module] {(?:^|\n)module NAME\M.*?\nendmodule}] $text "" text
  }
  set netlist $build_dir/netlist.v
  set file [open $netlist w]
  puts -nonewline $file $text
  close $file
}
read_verilog $netlist
link_design $level

# Outline
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# Macros and pins
source flow/floorplan_$level.tcl

# Keep-outs and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
