# Top clock: placed trunk to the partitions, local trees for the top's flops
source flow/corners.tcl
source flow/figures.tcl
source flow/top_views.tcl
read_corners $timing_corners
read_partition_views $timing_corners
read_db $build_dir/2_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_delay_cells]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set block [ord::get_db_block]

# Port buffers
# Every input that meets logic gets a buffer of its own, the reset pins'
# asynchronous clears included. Inputs that go straight into a partition are
# left alone, since there are no rows above the partitions, where their pins
# meet the die edge.
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
  set net [[$block findBTerm [get_name $port]] getNet]
  if {$net eq "NULL" || [$net isDoNotTouch] || [sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
    if {[$iterm isInputSignal] && $cell ne "" && ![get_property [lindex $cell 0] is_buffer]
        && ![get_property [lindex $cell 0] is_inverter]} {
      set logic 1
    }
  }
  if {$logic} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer
    incr port_buffers
  }
}
puts "port buffers: $port_buffers"

# Timing repair would take the port buffers out again
foreach inst [$block getInsts] {
  if {[string match port_buffer* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Nets from a north port straight to a partition pin are held as they are.
# Their pins face each other across the strip above the partition, where no
# cell can stand, so a repair buffer would pull the wire down a plain
# channel and back.
set die_top [[$block getDieArea] yMax]
set direct_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$pin_box yMax] == $die_top && [[[[lindex [$net getITerms] 0] getInst] getMaster] isBlock]} {
    $net setDoNotTouch 1
    incr direct_nets
  }
}
puts "port nets held: $direct_nets"

# The scan enable tree keeps its buffers, but its wires run the length of
# the strip and may take repeaters against slew
[[$block findBTerm scan_en] getNet] setDoNotTouch 0
foreach net [$block getNets] {
  if {[string match scan_en_tree_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
repair_design -case_ports

# Trunk
# The clk pin's wire runs south on M7 across the scheduler to the root
# buffer in the corridor. From there the trunk runs west and east to a node
# midway between each pair of channels, and from each node to the clock
# pins of its two channels.
set_wire_rc -clock -layer $clock_wire_layer
set clock_net [$block findNet clk]
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [ord::dbu_to_microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]

proc pin_x {name} {
  set box [[[[ord::get_db_block] findInst $name] findITerm clk] getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Buffers every trunk_step along a straight run, the last one at its end
proc clock_run {name from to y input} {
  global trunk_buffer trunk_step
  set length [expr {abs($to - $from)}]
  set count [expr {max(1, int(ceil($length / $trunk_step)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$from + ($to - $from) * $index / $count}]
    set input [clock_buffer ${name}_$index $trunk_buffer $x $y $input]
  }
  return $input
}

# A run that turns back once, so that it covers the given length between
# two points
proc clock_detour {name from to length input} {
  global trunk_y
  set reach [expr {max(0.0, ($length - abs($to - $from)) / 2)}]
  set side [expr {$to >= $from ? -1 : 1}]
  set turn [expr {$from + $side * $reach}]
  if {$reach > 0} {
    set input [clock_run ${name}_out $from $turn $trunk_y $input]
  }
  return [clock_run $name $turn $to $trunk_y $input]
}

# Sinks of clk, taken off the port's net
set partition_pins {}
set top_flops {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend top_flops $iterm
  }
}
foreach iterm [concat $partition_pins $top_flops] {
  $iterm disconnect
}

set root [clock_buffer clock_root $clock_root_buffer $root_x $trunk_y $clock_net]
foreach {side first second} {west u_channel0 u_channel1 east u_channel2 u_channel3} {
  set node_x [expr {([pin_x $first] + [pin_x $second]) / 2}]
  set node [clock_run clock_$side $root_x $node_x $trunk_y $root]
  dict set nodes $side [list $node_x $node]
  foreach name [list $first $second] {
    dict set pin_nets $name [clock_run clock_$name $node_x [pin_x $name] $trunk_y $node]
  }
}

# The scheduler's branch goes out and back along the corridor until it is
# as long as the channels' branches, so that it has their mix of cell and
# wire delay and keeps in step with them at every corner. Delay cells alone
# would be right at SS only.
set branch_length 0.0
foreach {side first second} {west u_channel0 u_channel1 east u_channel2 u_channel3} {
  set node_x [expr {([pin_x $first] + [pin_x $second]) / 2}]
  set branch_length [expr {max($branch_length, abs($node_x - $root_x) + abs([pin_x $first] - $node_x))}]
}
dict set pin_nets u_sched [clock_detour clock_u_sched $root_x [pin_x u_sched] $branch_length $root]
dict for {name net} $pin_nets {
  [[$block findInst $name] findITerm clk] connect $net
}

# Local trees
# The top flops are grouped by the partition whose span along the strip holds
# them, the top region with u_channel0. Each group gets a run of its own to a
# tap at its centre, from a spine buffer beside the root that keeps their
# load off the partitions' branches. The run is longer than a partition's
# branch by top_extra_length (shorter where that is negative), which stands
# in for part of a partition's own tree. A group too far out for that starts
# at the node of its side instead. The tree builder grows a tree under each
# tap.
set bounds {}
set names [lsort -command {apply {{a b} {expr {[pin_x $a] < [pin_x $b] ? -1 : 1}}}} [dict keys $pin_nets]]
for {set index 0} {$index < [llength $names] - 1} {incr index} {
  lappend bounds [expr {([pin_x [lindex $names $index]] + [pin_x [lindex $names [expr {$index + 1}]]]) / 2}]
}
foreach iterm $top_flops {
  set box [[$iterm getInst] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set index 0
  while {$index < [llength $bounds] && $x > [lindex $bounds $index]} {
    incr index
  }
  dict lappend groups [lindex $names $index] $iterm
}
set spine [clock_buffer clock_top_spine $trunk_buffer $root_x $trunk_y $root]
set tap_nets {}
dict for {name sinks} $groups {
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set x [expr {$x + [ord::dbu_to_microns $sink_x]}]
    set y [expr {$y + [ord::dbu_to_microns $sink_y]}]
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  set length [expr {$branch_length + $top_extra_length}]
  if {abs($x - $root_x) <= $length} {
    set source [list $root_x $spine]
  } else {
    set source [dict get $nodes [expr {$x < $root_x ? "west" : "east"}]]
    set length [expr {$length - abs([lindex $source 0] - $root_x)}]
  }
  lassign $source source_x source_net
  set tap [clock_buffer clock_top_$name $trunk_buffer $x $trunk_y \
    [clock_detour clock_top_${name}_run $source_x $x $length $source_net]]
  foreach iterm $sinks {
    $iterm connect $tap
  }
  dict set tap_nets $name $tap
  puts "top flops beside $name: [llength $sinks], centre [format %.1f,%.1f $x $y]"
}

detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -clk_nets [concat [lmap net [dict values $tap_nets] {$net getName}] fabric_clk]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance
report_clock_times trunk [lindex $timing_corners 0]
balance_clock [lindex $timing_corners 0] {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement
report_clock_times tree $timing_corners

# Repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_times repaired $timing_corners
report_figures repaired $timing_corners

set report $build_dir/3_cts_timing.rpt
report_checks -path_delay max -group_path_count 5 > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_clock_skew >> $report
report_design_area >> $report

write_db $build_dir/3_cts.odb
write_def $build_dir/3_cts.def
