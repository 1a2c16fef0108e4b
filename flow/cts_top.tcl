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
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set block [ord::get_db_block]

# Port buffers
# Every input that meets logic gets a buffer of its own, the reset pins'
# asynchronous clears included. The client ports, which go straight into a
# channel, get theirs in the port band below.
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

# Client port buffers
# Each north port that runs straight to a channel pin gets a buffer in the
# port band, right below its pin, in one of the band's rows by turn. The
# buffer and both its nets are held, since a repair buffer would pull the
# wire out of the band and down a plain channel.
set die_top [[$block getDieArea] yMax]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_buffer [[ord::get_db] findMaster $port_band_buffer]
set client_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set iterm [lindex [$net getITerms] 0]
  if {[$pin_box yMax] != $die_top || ![[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set name client_buffer_$client_buffers
  set buffer [odb::dbInst_create $block $band_buffer $name]
  set inner [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    $iterm connect $inner
  } else {
    $iterm disconnect
    $iterm connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set row [expr {$client_buffers % $port_band_rows}]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$band_buffer getWidth] / 2}]
  $buffer setLocation $x [expr {[$core yMax] - ($row + 1) * $row_height}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  $inner setDoNotTouch 1
  incr client_buffers
}
puts "client port buffers: $client_buffers"

# Every row above the partitions is a fence for the port buffers, so that
# repair buffers, which would follow their nets' straight lines over the
# partitions, stay out
set partition_top [tcl::mathfunc::max {*}[lmap name $partition_order {[[$block findInst $name] getBBox] yMax}]]
set band [odb::dbRegion_create $block port_band]
$band setRegionType EXCLUSIVE
odb::dbBox_create $band [ord::microns_to_dbu [expr {$top_region_width - $partition_halo}]] \
  $partition_top [$core xMax] [$core yMax]
foreach inst [$block getInsts] {
  if {[string match client_buffer_* [$inst getName]]} {
    $band addInst $inst
  }
}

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
# them, the top region with u_channel0, the line station's flops apart from
# the rest, and the return stations of each channel by that channel, whose
# outputs they take. Each group branches off the trunk where its partition's
# pin buffer does, so that the stations and the partition next to them share
# the trunk from the root, and the 5% derates fall only on what lies below
# that point. A small buffer on the branch's net, at the point of its span
# nearest the group, takes the group's load off the trunk, and a run goes on
# to a tap at the group's centre. The tree builder grows a tree under each
# tap, and delay cells in front of the tap stand for the rest of the
# partition's own tree.
proc branch_net {pin_net} {
  return [[[[net_driver $pin_net] getInst] findITerm A] getNet]
}

set bounds {}
set names [lsort -command {apply {{a b} {expr {[pin_x $a] < [pin_x $b] ? -1 : 1}}}} [dict keys $pin_nets]]
for {set index 0} {$index < [llength $names] - 1} {incr index} {
  lappend bounds [expr {([pin_x [lindex $names $index]] + [pin_x [lindex $names [expr {$index + 1}]]]) / 2}]
}
foreach iterm $top_flops {
  set inst_name [[$iterm getInst] getName]
  if {[regexp {^g_channel\\?\[(\d)\\?\]\.u_return_} $inst_name -> channel]} {
    dict lappend groups return$channel $iterm
    dict set group_partition return$channel u_channel$channel
    continue
  }
  set box [[$iterm getInst] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set index 0
  while {$index < [llength $bounds] && $x > [lindex $bounds $index]} {
    incr index
  }
  set name [lindex $names $index]
  if {[regexp {^g_line\\?\[} $inst_name]} {
    dict lappend groups line_$name $iterm
    dict set group_partition line_$name $name
  } else {
    dict lappend groups $name $iterm
    dict set group_partition $name $name
  }
}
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
  set partition [dict get $group_partition $name]
  set branch [branch_net [dict get $pin_nets $partition]]
  set branch_xs [lmap iterm [$branch getITerms] {ord::dbu_to_microns [lindex [[$iterm getInst] getLocation] 0]}]
  set branch_x [expr {min(max($x, [tcl::mathfunc::min {*}$branch_xs]), [tcl::mathfunc::max {*}$branch_xs])}]
  set source [clock_buffer clock_top_${name}_branch $branch_buffer $branch_x $trunk_y $branch]
  set tap [clock_buffer clock_top_$name $trunk_buffer $x $trunk_y \
    [clock_detour clock_top_${name}_run $branch_x $x $top_branch_length $source]]
  foreach iterm $sinks {
    $iterm connect $tap
  }
  dict set tap_nets $name $tap
  puts "top flops beside $name: [llength $sinks], centre [format %.1f,%.1f $x $y]"
}

# Wide wires on the trunk and the runs. The clock pin's net keeps the default
# rule, since its wide wire broke the deck's rectangles-only rule on M7 where
# it turns at the pin and at the scheduler's edge. So do the taps' own trees
# and the delay cells.
create_ndr -name clock_trunk -width $trunk_rule_width -spacing $trunk_rule_spacing
set trunk_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match clock_*_clk $name] && ![string match clock_delay_* $name]
      && ![dict exists $tap_nets [string range $name 10 end-4]]} {
    lappend trunk_nets $name
  }
}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
puts "trunk nets on wide wires: [llength $trunk_nets]"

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

# Repair at both corners. Hold waits for the routed, balanced clock of the
# ECO stage: cells added on the estimated clock stayed when the balance
# moved, and held up to 90 ps more than the paths needed.
repair_design
repair_timing -setup -setup_margin $setup_margin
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
