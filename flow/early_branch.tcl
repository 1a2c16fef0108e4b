# Registers on an earlier branch of a partition's clock tree
#
# The port registers of a partition that take data from the top, and whose
# hold the partition repairs against a minimum input delay counted from the
# mean clock arrival, need hold delay for every ps that their clock comes
# after that mean. Hold cells are about three times slower at SS than at FF,
# and the clock tree about 1.75 times, so a register clocked earlier by its
# tree gives more setup at SS than the hold cells that it saves took.
#
# After the tree is built, the registers named in early_branch_cells leave
# their leaf buffers. The registers of one leaf go, as a group, onto a new
# buffer at their centre, whose input hangs on the net one or more tree
# levels above the leaf (early_branch_levels). The level and the buffer of
# each group are the pair whose arrival at SS, on the placement's wire
# estimate, comes closest to the mean arrival of the partition's flops less
# early_branch_offset, with no pin more than early_branch_spread before that.
# A leaf that lost registers drives less and is sized back towards its time.
# Scan stitching puts the same registers on a branch of their own, so that
# scan hops cross into the new branch only at its ends.
#
# No level of the release sets early_branch_cells. The attempts on the
# channel's client port registers and the scheduler's return data registers,
# and why none was kept, are in the run record "Client inputs and the flat
# timing of the hand-off".

# Mean of the early and late arrival of the rising edge at SS
proc early_branch_arrival {pin} {
  with_output_to_variable text {report_arrival -scene ss $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc early_branch_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [early_branch_arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

# The net that feeds the driver of a net, through one buffer
proc early_branch_above {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![[$driver getMaster] isBlock] && [string match BUF* [[$driver getMaster] getName]]} {
        return [[$driver findITerm A] getNet]
      }
    }
  }
  return NULL
}

proc early_branch {patterns offset levels buffers spread} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Targets by leaf net
  set groups {}
  set targets {}
  foreach cell [get_cells $patterns] {
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set inst [$block findInst [get_full_name $cell]]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "early branch: [get_full_name $cell] has no clock pin"
    }
    dict lappend groups [[$iterm getNet] getName] $inst
    dict set targets [$inst getName] $clock_pin
  }
  if {![dict size $groups]} {
    error "early branch: no register matches $patterns"
  }

  # Mean arrival of the flops at SS, and the target
  lassign [clock_arrivals ss] flops srams
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set target [expr {$mean - $offset}]
  puts [format "early branch: %d registers in %d groups, flops' mean %.1f ps at SS, target %.1f ps" \
    [dict size $targets] [dict size $groups] $mean $target]

  # The leaves keep their other sinks, which come earlier once the leaf
  # drives less: their mean arrival now, to be kept
  set kept {}
  dict for {leaf members} $groups {
    set others {}
    foreach pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {![dict exists $targets [$inst getName]]} {
        lappend others $pin
      }
    }
    if {[llength $others]} {
      dict set kept $leaf [list $others [early_branch_mean $others]]
    }
  }

  # A buffer and a net for each group, at the centre of its registers, and
  # the nets of the tree levels that it may hang on
  set made {}
  set index 0
  set master [$db findMaster [lindex $buffers 0]]
  dict for {leaf members} $groups {
    set above [$block findNet $leaf]
    set feeds {}
    for {set level 1} {$level <= [tcl::mathfunc::max {*}$levels]} {incr level} {
      set above [early_branch_above $above]
      if {$above eq "NULL"} {
        error "early branch: no tree level $level above $leaf"
      }
      if {$level in $levels} {
        dict set feeds $level $above
      }
    }
    set net [odb::dbNet_create $block "early_clk_$index"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master "early_clkbuf_$index"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect $net
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $members]
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    set pins [lmap inst $members {dict get $targets [$inst getName]}]
    lappend made [list $buffer $feeds $pins $leaf $count]
    incr index
  }

  # Every group on each level in turn, each buffer tried there: the pair
  # whose mean arrival comes closest to the target, among those whose
  # earliest pin lies no more than the spread before it, else the pair with
  # the latest earliest pin
  set results {}
  foreach level $levels {
    foreach item $made {
      lassign $item buffer feeds
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect [dict get $feeds $level]
    }
    estimate_parasitics -placement
    foreach item $made {
      lassign $item buffer feeds pins
      foreach name $buffers {
        $buffer swapMaster [$db findMaster $name]
        set times [lmap pin $pins {early_branch_arrival $pin}]
        set time [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set first [tcl::mathfunc::min {*}$times]
        dict lappend results [$buffer getName] [list $level $name $time $first [expr {$first >= $target - $spread}]]
      }
      $buffer swapMaster $master
    }
  }
  foreach item $made {
    lassign $item buffer feeds pins leaf count
    set best ""
    foreach result [dict get $results [$buffer getName]] {
      lassign $result level name time first fits
      if {$best eq ""} {
        set best $result
        continue
      }
      lassign $best - - best_time best_first best_fits
      if {($fits && !$best_fits)
          || ($fits && $best_fits && abs($time - $target) < abs($best_time - $target))
          || (!$fits && !$best_fits && $first > $best_first)} {
        set best $result
      }
    }
    lassign $best level name time first
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [dict get $feeds $level]
    $buffer swapMaster [$db findMaster $name]
    puts [format "early branch: %s, %d registers from %s, %d levels up, %s, mean %.1f ps, first %.1f ps" \
      [$buffer getName] $count $leaf $level $name $time $first]
  }
  estimate_parasitics -placement

  # Each leaf buffer that lost registers drives less and comes earlier. It
  # takes the buffer that brings its other sinks back closest to their time
  # before without passing it, since a later leaf would take setup from the
  # paths that it launches; a leaf with no other sink goes
  dict for {leaf members} $groups {
    set net [$block findNet $leaf]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {![dict exists $kept $leaf]} {
      [$driver findITerm A] disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      puts "early branch: leaf $leaf has no other sink and goes"
      continue
    }
    lassign [dict get $kept $leaf] others before
    set best [list [[$driver getMaster] getName] [early_branch_mean $others]]
    foreach name $buffers {
      $driver swapMaster [$db findMaster $name]
      set time [early_branch_mean $others]
      if {$time <= $before && $time > [lindex $best 1]} {
        set best [list $name $time]
      }
    }
    lassign $best name time
    $driver swapMaster [$db findMaster $name]
    puts [format "early branch: leaf %s keeps %d sinks, %s, mean %.1f ps against %.1f ps before" \
      $leaf [llength $others] $name $time $before]
  }
  estimate_parasitics -placement
}
