# Clock and timing figures that the stages after placement print

# Mean of the early and late arrival of the rising edge at every register
# clock pin, flops and SRAMs apart. Clock gates are no sinks of the tree.
proc clock_arrivals {corner} {
  set flops {}
  set srams {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      continue
    }
    set time [expr {($early + $late) / 2}]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock]} {
      lappend srams $time
    } else {
      lappend flops $time
    }
  }
  return [list $flops $srams]
}

proc spread {times} {
  if {![llength $times]} {
    return "none"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  format "%.1f / %.1f / %.1f ps (%d pins)" [tcl::mathfunc::min {*}$times] $mean \
    [tcl::mathfunc::max {*}$times] [llength $times]
}

# The report gives one slack for each path group: the worst is the least
proc worst_slack {corner side} {
  with_output_to_variable text {report_checks -scenes $corner -path_delay $side -group_path_count 1 -format slack_only}
  set slacks [regexp -all -inline -line {^\s*\S+\s+(-?[0-9.]+)\s*$} $text]
  set values {}
  foreach {line value} $slacks {
    lappend values $value
  }
  if {![llength $values]} {
    error "no $side slack at $corner"
  }
  return [tcl::mathfunc::min {*}$values]
}

# Area of the hold buffers, which repair names hold*, and of all cells
proc hold_figures {} {
  set hold 0.0
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set area [expr {$area + $size}]
    if {[string match hold* [$inst getName]]} {
      set hold [expr {$hold + $size}]
      incr count
    }
  }
  format "hold buffers: %d, %.1f um2, %.2f%% of cell area %.1f um2" $count $hold [expr {100 * $hold / $area}] $area
}

proc report_figures {stage corners} {
  foreach corner $corners {
    lassign [clock_arrivals $corner] flops srams
    set all [concat $flops $srams]
    puts [format "%s clock at %s: flops %s, SRAMs %s, skew %.1f ps" $stage $corner [spread $flops] [spread $srams] \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  }
  foreach corner $corners {
    puts [format "%s slack at %s: setup %s ps, hold %s ps" $stage $corner [worst_slack $corner max] [worst_slack $corner min]]
  }
  puts "$stage TNS: [sta::format_time [sta::total_negative_slack_cmd max] 1] ps setup, [sta::format_time [sta::total_negative_slack_cmd min] 1] ps hold"
  puts "$stage [hold_figures]"
}
