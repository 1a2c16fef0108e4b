# First global placement, scan chains by location and the scan enable tree
source flow/common.tcl
read_db $build_dir/1_scan.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $routing_layers -]

global_placement -density $place_density

set block [ord::get_db_block]
set db [ord::get_db]

# A net with no loads and no port loses its driver, and so on back
# through buffers and tie cells
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set input "NULL"
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} {
        return
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $input
  }
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Clock port behind a flop, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_chains $root]} {
    error "scan flop [$inst getName] is clocked from '$root', which has no chains"
  }
  dict lappend domains $root $inst
}

# Flops in serpentine order through bands of rows
proc serpentine {flops band} {
  set ordered {}
  foreach flop $flops {
    lassign [center $flop] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $row $key $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {lindex $item 2}]
}

# Chains take the flops one clock branch after another: the flops on one
# clock gate's output, or on the ungated clock, follow each other, so that a
# hop crosses from one branch of the tree to another only where one branch
# ends. Branches are taken in the serpentine order of their centres, and the
# flops of a branch in serpentine order. The chains are cut into equal parts.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {$row_height * $scan_band_rows}]
set report [open $build_dir/scan_chains.txt w]
dict for {domain flops} $domains {
  set branches {}
  foreach flop $flops {
    dict lappend branches [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set centres {}
  dict for {branch members} $branches {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [center $flop] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set row [expr {$y / $band}]
    lappend centres [list $row [expr {$row % 2 ? -$x : $x}] $branch]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $centres]] {
    lappend ordered {*}[serpentine [dict get $branches [lindex $item 2]] $band]
  }
  puts "scan domain $domain: [llength $flops] flops on [dict size $branches] clock branches"
  set ports [dict get $scan_chains $domain]
  set count [llength $ordered]
  set chain_count [llength $ports]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $count / $chain_count}]
    set last [expr {($chain + 1) * $count / $chain_count - 1}]
    set bit [lindex $ports $chain]
    set previous [port_net "scan_in\[$bit\]"]

    # A chain runs through its patch in the direction that keeps the wires to
    # its two ports shorter
    set flops [lrange $ordered $first $last]
    lassign [center [lindex [[$block findBTerm "scan_in\[$bit\]"] getBPins] 0]] in_x in_y
    lassign [center [lindex [[$block findBTerm "scan_out\[$bit\]"] getBPins] 0]] out_x out_y
    lassign [center [lindex $flops 0]] head_x head_y
    lassign [center [lindex $flops end]] tail_x tail_y
    set forward [expr {abs($head_x - $in_x) + abs($head_y - $in_y) + abs($tail_x - $out_x) + abs($tail_y - $out_y)}]
    set backward [expr {abs($tail_x - $in_x) + abs($tail_y - $in_y) + abs($head_x - $out_x) + abs($head_y - $out_y)}]
    if {$backward < $forward} {
      set flops [lreverse $flops]
    }
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
    }

    # The tie-off that held the output low goes, buffers included. A net
    # left behind under the port's name would be the port itself in the
    # written netlist, with two drivers.
    set out_term [$block findBTerm "scan_out\[$bit\]"]
    set old_net [$out_term getNet]
    $out_term connect $previous
    remove_dead_driver $old_net
    puts $report "chain $bit $domain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  }
}
close $report

# Scan enable tree: groups of nearby pins, each behind a buffer at its centre
proc split_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

set enable_net [port_net scan_en]
set sinks {}
foreach iterm [$enable_net getITerms] {
  lappend sinks [concat [center $iterm] $iterm]
}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    lappend sinks [concat [center $inst] $iterm]
  }
}
set buffer_master [$db findMaster $scan_buffer]
set buffers 0
set tree_level 0
set tree [list $enable_net]
while {[llength $sinks] > $scan_fanout} {
  incr tree_level
  set next {}
  foreach group [split_groups $sinks $scan_fanout] {
    set x 0
    set y 0
    foreach sink $group {
      set x [expr {$x + [lindex $sink 0]}]
      set y [expr {$y + [lindex $sink 1]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_$buffers"]
    set net [odb::dbNet_create $block "scan_en_tree_$buffers"]
    incr buffers
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree $buffer $net
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend next [list $x $y [$buffer findITerm A]]
  }
  set sinks $next
}
foreach sink $sinks {
  set iterm [lindex $sink 2]
  $iterm disconnect
  $iterm connect $enable_net
}

# Timing repair would otherwise merge and rebuffer the tree without regard
# to its fanout
foreach object $tree {
  $object setDoNotTouch 1
}
global_connect
puts "scan enable tree: $buffers buffers in $tree_level levels"

write_db $build_dir/2_stitch.odb
write_def $build_dir/2_stitch.def
