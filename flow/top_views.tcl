# Partition timing views at the top, and the clock figures of the hierarchy

proc view_file {module corner} {
  global build_dir
  return [file normalize $build_dir/../$module/${module}_$corner.lib]
}

# One view of each partition for each corner
proc read_partition_views {corners} {
  global partition_modules
  foreach corner $corners {
    foreach module $partition_modules {
      read_liberty -corner $corner [view_file $module $corner]
    }
  }
}

# Shortest and longest clock tree path inside a partition from its view, at
# the slew on its clock pin
proc partition_latency {name corner slew} {
  global view_latency
  set module [[[[ord::get_db_block] findInst $name] getMaster] getName]
  if {![info exists view_latency($module,$corner)]} {
    set file [open [view_file $module $corner]]
    set text [read $file]
    close $file
    set paths {}
    foreach kind {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $kind]
      if {![regexp $pattern $text -> template values]} {
        error "no ${kind}_clock_tree_path in the $corner view of $module"
      }
      set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
      if {![regexp $pattern $text -> index]} {
        error "no table $template in the $corner view of $module"
      }
      lappend paths [list [split $index ,] [split $values ,]]
    }
    set view_latency($module,$corner) $paths
  }
  set result {}
  foreach path $view_latency($module,$corner) {
    lassign $path index values
    set last [expr {[llength $index] - 1}]
    set position 0
    while {$position < $last - 1 && $slew > [lindex $index [expr {$position + 1}]]} {
      incr position
    }
    set x0 [lindex $index $position]
    set x1 [lindex $index [expr {$position + 1}]]
    set y0 [lindex $values $position]
    set y1 [lindex $values [expr {$position + 1}]]
    lappend result [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return $result
}

# Rising-edge arrival, early and late
proc rising_arrival {corner pin} {
  with_output_to_variable text {report_arrival -scene $corner $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Mean arrivals at the register clock pins under a clock net, through the
# buffers of its tree
proc flop_arrivals {corner net} {
  set times {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [get_property $pin instance]
    set cell [get_property $inst ref_name]
    if {[string match BUF* $cell] || [string match INV* $cell] || [string match CKINV* $cell]} {
      set output [get_pins -of_objects $inst -filter "direction == output"]
      lappend times {*}[flop_arrivals $corner [get_nets -of_objects $output]]
    } else {
      lappend times [expr {[tcl::mathop::+ {*}[rising_arrival $corner $pin]] / 2}]
    }
  }
  return $times
}

# Earliest, mean and latest clock of each partition's flops and of each
# group of top flops, which hangs on the net clock_top_NAME_clk
proc clock_times {corner} {
  global partition_order
  set times [dict create]
  foreach name $partition_order {
    set pin [get_pins $name/clk]
    lassign [rising_arrival $corner $pin] early late
    lassign [partition_latency $name $corner [get_property $pin slew_max_rise]] shortest longest
    dict set times $name [list [expr {$early + $shortest}] [expr {($early + $late + $shortest + $longest) / 2}] \
      [expr {$late + $longest}] $early $late]
  }
  foreach net [lsort [get_nets -quiet clock_top_*_clk]] {
    set name [string range [get_name $net] 10 end-4]
    if {[string match *_branch $name] || [string match *_run_* $name]} {
      continue
    }
    set flops [flop_arrivals $corner $net]
    dict set times top_$name [list [tcl::mathfunc::min {*}$flops] \
      [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] [tcl::mathfunc::max {*}$flops]]
  }
  return $times
}

proc report_clock_times {stage corners} {
  foreach corner $corners {
    set times [clock_times $corner]
    dict for {name value} $times {
      lassign $value earliest mean latest early late
      if {[string match top_* $name]} {
        puts [format "%s clock at %s: %-16s flops %.1f / %.1f / %.1f ps" $stage $corner $name $earliest $mean $latest]
      } else {
        puts [format "%s clock at %s: %-16s pin %.1f:%.1f ps, flops %.1f / %.1f / %.1f ps" $stage $corner $name \
          $early $late $earliest $mean $latest]
      }
    }
    set earliest [tcl::mathfunc::min {*}[lmap value [dict values $times] {lindex $value 0}]]
    set latest [tcl::mathfunc::max {*}[lmap value [dict values $times] {lindex $value 2}]]
    set means [lmap value [dict values $times] {lindex $value 1}]
    puts [format "%s clock at %s: latest flop %.1f ps, skew %.1f ps across the hierarchy, means within %.1f ps" \
      $stage $corner $latest [expr {$latest - $earliest}] \
      [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
  }
}

# Balance
# Each partition's flops are clocked at its pin's arrival plus the mean of
# its view's shortest and longest clock tree paths. A group of top flops
# listed in clock_offsets is set that many ps from the common time. Delay cells are added or
# taken away one at a time in front of the last trunk buffer of each
# partition pin and tap, until every mean lies within half a cell of a
# common time. The buffer keeps driving the pin, so the slew there, and with
# it the partition's own latency, stays as it was. The common time is the
# latest partition mean without delay cells. A group of top flops that comes
# later than that keeps its time.
proc clock_target_net {name} {
  set block [ord::get_db_block]
  if {[string match top_* $name]} {
    return [$block findNet clock_top_[string range $name 4 end]_clk]
  }
  return [[[$block findInst $name] findITerm clk] getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock net [$net getName] has no driver"
}

# Delay cells stand between the last trunk buffer of a target and the net
# that feeds it, which other branches may share. The input pin of that buffer
# is returned.
proc delay_input_pin {net} {
  return [[[net_driver $net] getInst] findITerm A]
}

# Delay cells in front of the last buffer of a target, nearest first
proc delay_chain {net} {
  set chain {}
  set inst [[net_driver [[delay_input_pin $net] getNet]] getInst]
  while {[string match clock_delay_* [$inst getName]]} {
    lappend chain $inst
    set inst [[net_driver [[$inst findITerm A] getNet]] getInst]
  }
  return $chain
}

proc add_delay {net {master ""}} {
  global balance_buffer
  if {$master eq ""} {
    set master $balance_buffer
  }
  set block [ord::get_db_block]
  set pin [delay_input_pin $net]
  set source [$pin getNet]
  lassign [[$pin getInst] getLocation] x y
  set count 0
  while {[$block findInst clock_delay_$count] ne "NULL"} {
    incr count
  }
  set output [odb::dbNet_create $block clock_delay_${count}_clk]
  $output setSigType CLOCK
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_delay_$count]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $source
  [$delay findITerm Y] connect $output
  $pin connect $output
}

# Delay at SS that a delay cell in front of a target stands for: the step
# for the full cell, or a fine cell's own from balance_fine_cells
proc delay_of {inst} {
  global balance_step balance_fine_cells
  set master [[$inst getMaster] getName]
  if {[info exists balance_fine_cells] && [dict exists $balance_fine_cells $master]} {
    return [dict get $balance_fine_cells $master]
  }
  return $balance_step
}

proc chain_delay {net} {
  set total 0.0
  foreach inst [delay_chain $net] {
    set total [expr {$total + [delay_of $inst]}]
  }
  return $total
}

# Masters whose delay comes nearest to need ps: full cells, the last of
# them perhaps a fine cell
proc group_cells {need} {
  global balance_step balance_buffer balance_fine_cells
  set best {}
  set best_gap [expr {abs($need)}]
  for {set count 1} {($count - 1) * $balance_step <= $need} {incr count} {
    set options [concat [list $balance_buffer $balance_step] $balance_fine_cells]
    foreach {master delay} $options {
      set gap [expr {abs(($count - 1) * $balance_step + $delay - $need)}]
      if {$gap < $best_gap - 0.05} {
        set best_gap $gap
        set best [concat [list $master] [lrepeat [expr {$count - 1}] $balance_buffer]]
      }
    }
  }
  return $best
}

# The delay chain of a target made up of the given masters, nearest first:
# cells taken away or added at the near end, then swapped where the master
# differs. Returns the number of changes.
proc set_chain {net masters} {
  set changed 0
  set chain [delay_chain $net]
  while {[llength $chain] > [llength $masters]} {
    remove_delay [lindex $chain 0]
    set chain [delay_chain $net]
    incr changed
  }
  while {[llength $chain] < [llength $masters]} {
    add_delay $net [lindex $masters [expr {[llength $masters] - [llength $chain] - 1}]]
    set chain [delay_chain $net]
    incr changed
  }
  foreach inst $chain master $masters {
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr changed
    }
  }
  return $changed
}

# Masters for a partition that needs at least need ps more than its arrival
# without delay cells: the fewest full cells that give it, and the last of
# them the lightest fine cell that still does
proc partition_cells {need} {
  global balance_step balance_buffer balance_fine_cells
  if {$need <= 0} {
    return {}
  }
  set count [expr {int(ceil($need / $balance_step))}]
  set masters [lrepeat $count $balance_buffer]
  if {[info exists balance_fine_cells]} {
    set fine [lsort -real -stride 2 -index 1 $balance_fine_cells]
    foreach {master delay} $fine {
      if {($count - 1) * $balance_step + $delay >= $need} {
        lset masters 0 $master
        break
      }
    }
  }
  return $masters
}

# The loads of the delay cell go back to its input net
proc remove_delay {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set iterm
  }]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

proc clock_offset {name} {
  global clock_offsets
  if {[info exists clock_offsets] && [dict exists $clock_offsets $name]} {
    return [dict get $clock_offsets $name]
  }
  return 0.0
}

proc balance_clock {corner estimate} {
  global balance_step balance_rounds
  set times [clock_times $corner]
  set target [tcl::mathfunc::max {*}[lmap {name value} $times {
    if {[string match top_* $name]} {
      continue
    }
    expr {[lindex $value 1] - [llength [delay_chain [clock_target_net $name]]] * $balance_step}
  }]]

  # A target whose cell is taken away right after it was added, or the
  # other way round, lies within one cell of the common time and stays
  set directions [dict create]
  set settled {}
  for {set round 0} {$round < $balance_rounds} {incr round} {
    set changed 0
    dict for {name value} $times {
      if {$name in $settled} {
        continue
      }
      set want [expr {$target + [clock_offset $name] - [lindex $value 1]}]
      set net [clock_target_net $name]
      set direction 0
      if {$want > $balance_step / 2} {
        set direction 1
      } elseif {$want < -$balance_step / 2 && [llength [delay_chain $net]]} {
        set direction -1
      }
      if {!$direction} {
        continue
      }
      if {[dict exists $directions $name] && [dict get $directions $name] == -$direction} {
        lappend settled $name
        continue
      }
      dict set directions $name $direction
      if {$direction > 0} {
        add_delay $net
      } else {
        remove_delay [lindex [delay_chain $net] 0]
      }
      incr changed
    }
    puts [format "balance round %d at %s: %.1f ps, %d delay cells added or taken away" $round $corner $target $changed]
    if {!$changed} {
      break
    }
    eval $estimate
    set times [clock_times $corner]
  }
}

# The same in one step, from arrivals that can't be estimated again before
# the nets are routed: each target takes the number of cells nearest to its
# distance from the common time. Where partition_early_limit is set, a
# partition takes the fewest cells that leave it no more than that before
# the common time, and the last of them may be a fine cell
# (balance_fine_cells) where a full one would overshoot.
proc balance_clock_once {corner} {
  global balance_step partition_early_limit balance_fine_cells
  set times [clock_times $corner]
  set target [tcl::mathfunc::max {*}[lmap {name value} $times {
    if {[string match top_* $name]} {
      continue
    }
    expr {[lindex $value 1] - [chain_delay [clock_target_net $name]]}
  }]]
  set changed 0
  dict for {name value} $times {
    set net [clock_target_net $name]
    set want [expr {$target + [clock_offset $name] - [lindex $value 1]}]
    if {![string match top_* $name] && [info exists partition_early_limit]} {
      # The cells that leave the partition no more than the limit early,
      # set in place: the nearest first, then cells added or taken away
      set need [expr {$want - $partition_early_limit + [chain_delay $net]}]
      set changed [expr {$changed + [set_chain $net [partition_cells $need]]}]
      continue
    }
    if {[info exists balance_fine_cells]} {
      # The cells whose delay comes nearest to the group's distance from
      # its place, set in place as for a partition
      set masters [group_cells [expr {$want + [chain_delay $net]}]]
      set changed [expr {$changed + [set_chain $net $masters]}]
      continue
    }
    set count [expr {round($want / $balance_step)}]
    if {$count < 0} {
      set count [expr {-min(-$count, [llength [delay_chain $net]])}]
    }
    for {set index 0} {$index < abs($count)} {incr index} {
      if {$count > 0} {
        add_delay $net
      } else {
        remove_delay [lindex [delay_chain $net] 0]
      }
    }
    incr changed [expr {abs($count)}]
  }
  puts [format "balance at %s: %.1f ps, %d delay cells added, taken away or changed" $corner $target $changed]
}
