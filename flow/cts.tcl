# Clock tree, constraints against the built tree, timing repair at both corners
source flow/corners.tcl
source flow/figures.tcl
read_corners $timing_corners
read_db $build_dir/2_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $routing_layers -]

# Every input that meets logic gets a buffer of its own, as sign-off asks
# of each port that switches. Inputs into registers, buffers or inverters
# need none. Setup repair would take the buffer out again unless held.
set block [ord::get_db_block]
set port_buffers 0
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_name $port]] getNet]
  if {$net eq "NULL" || [$net isDoNotTouch]} {
    continue
  }
  set logic 0
  set buffers {}
  foreach iterm [$net getITerms] {
    set cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
    if {![$iterm isInputSignal] || $cell eq ""} {
      continue
    }
    if {[get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter]} {
      lappend buffers [$iterm getInst]
    } elseif {![get_property [lindex $cell 0] is_sequential]} {
      set logic 1
    }
  }
  if {$logic} {
    set_dont_touch [insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer]
    incr port_buffers
  } else {
    # A buffer that placement left on the port serves as its port buffer,
    # and repair would otherwise take it out (ret0_valid in the scheduler)
    foreach inst $buffers {
      $inst setDoNotTouch 1
    }
  }
}
puts "port buffers: $port_buffers"

# Sign-off times the slew of the scan enable tree in every mode, although
# both modes hold scan_en by case analysis. The tree's upper buffers take a
# stronger cell, and the tree is repaired with that case lifted and its
# hold released. Both come back before the clock tree, whose gates have
# scan_en as their test enable.
set trunk_master [[ord::get_db] findMaster $scan_trunk_buffer]
set scan_tree [list [[$block findBTerm scan_en] getNet]]
foreach inst [$block getInsts] {
  if {![string match scan_en_buffer_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  lappend scan_tree $inst $net
  $inst setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match scan_en_buffer_* [[$iterm getInst] getName]]} {
      $inst swapMaster $trunk_master
      break
    }
  }
}
foreach object $scan_tree {
  $object setDoNotTouch 0
}
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $scan_slew_margin
foreach object $scan_tree {
  $object setDoNotTouch 1
}
read_sdc $::env(SDC)

# The platform's clock wires have 2.7 times the resistance of M5, where the
# tree is routed, which would make the estimated tree far too slow
set_wire_rc -clock -layer $clock_wire_layer

if {![info exists clock_tree_options]} {
  set clock_tree_options {}
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  {*}$clock_tree_options

# Port budgets count from the mean arrival of the tree just built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_figures tree $timing_corners

# Repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_figures repaired $timing_corners

set report $build_dir/3_cts_timing.rpt
report_checks -path_delay max -group_path_count 5 > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_design_area >> $report

write_db $build_dir/3_cts.odb
write_def $build_dir/3_cts.def
