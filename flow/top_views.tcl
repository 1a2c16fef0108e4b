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
  foreach name $partition_order {
    set net [get_nets -quiet clock_top_${name}_clk]
    if {$net eq ""} {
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
# its view's shortest and longest clock tree paths. Delay cells stand in
# front of partition pins and taps, where they are added or taken away until
# every mean lies within half a cell of a common time. That time is the
# latest of the means that each would have without its delay cells.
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

# Delay cells in front of a net, nearest first
proc delay_chain {net} {
  set chain {}
  set inst [[net_driver $net] getInst]
  while {[string match clock_delay_* [$inst getName]]} {
    lappend chain $inst
    set inst [[net_driver [[$inst findITerm A] getNet]] getInst]
  }
  return $chain
}

proc add_delay {net} {
  global balance_buffer
  set block [ord::get_db_block]
  set driver [net_driver $net]
  lassign [[$driver getInst] getLocation] x y
  set count 0
  while {[$block findInst clock_delay_$count] ne "NULL"} {
    incr count
  }
  set input [odb::dbNet_create $block clock_delay_${count}_clk]
  $input setSigType CLOCK
  $driver connect $input
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $balance_buffer] clock_delay_$count]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $input
  [$delay findITerm Y] connect $net
}

# The delay cell's driver takes over its output net, so that the net that a
# partition pin or tree hangs on keeps its name
proc remove_delay {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set driver [net_driver $input]
  odb::dbInst_destroy $inst
  $driver connect $output
  odb::dbNet_destroy $input
}

# Each target's own delay for one cell, from the last round that changed it,
# since a cell in front of a partition pin drives more wire than one in front
# of a tree
proc balance_clock {corner estimate} {
  global balance_step balance_rounds
  set times [clock_times $corner]
  set target [tcl::mathfunc::max {*}[lmap {name value} $times {
    expr {[lindex $value 1] - [llength [delay_chain [clock_target_net $name]]] * $balance_step}
  }]]
  set steps [dict map {name value} $times {set balance_step}]
  set changed {}
  set last 0
  for {set round 0} {$round < $balance_rounds} {incr round} {
    if {$round} {
      set before $times
      set times [clock_times $corner]
      dict for {name count} $changed {
        set moved [expr {abs([lindex [dict get $times $name] 1] - [lindex [dict get $before $name] 1])}]
        dict set steps $name [expr {max(5.0, $moved / $count)}]
      }
    }
    set last [expr {$last || $round == $balance_rounds - 1}]
    set changed {}
    dict for {name value} $times {
      set want [expr {$target - [lindex $value 1]}]
      set count [expr {int(floor(abs($want) / [dict get $steps $name] + ($last ? 0.5 : 0.0)))}]
      set net [clock_target_net $name]
      if {$want < 0} {
        set count [expr {min($count, [llength [delay_chain $net]])}]
      }
      if {!$count} {
        continue
      }
      for {set index 0} {$index < $count} {incr index} {
        if {$want > 0} {
          add_delay $net
        } else {
          remove_delay [lindex [delay_chain $net] 0]
        }
      }
      dict set changed $name $count
    }
    puts [format "balance round %d at %s: %.1f ps, %d delay cells added or taken away" $round $corner $target \
      [tcl::mathop::+ 0 {*}[dict values $changed]]]
    if {![dict size $changed]} {
      if {$last} {
        break
      }
      set last 1
      continue
    }
    eval $estimate
  }
}
