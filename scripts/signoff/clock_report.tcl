# Insertion delay, skew and clock budget of clk at one corner
set corner $::env(OWN_CORNER)
set budget [expr {[info exists ::env(OWN_BUDGET)] ? $::env(OWN_BUDGET) : ""}]
set tolerance $::env(OWN_BUDGET_TOLERANCE)
set late_tolerance $::env(OWN_BUDGET_LATE)
set insertion_limit $::env(OWN_INSERTION_LIMIT)
set partition_limit $::env(OWN_PARTITION_SKEW)
set hierarchy_limit $::env(OWN_HIERARCHY_SKEW)
set port_limit $::env(OWN_PORT_SKEW)

# The top is judged flat, a partition alone against its own budget
if {$::env(OWN_TOP) eq "rac_top"} {
  set keys [list clock_insertion_$corner clock_skew_hierarchy_$corner clock_skew_port_$corner]
} else {
  set keys [list clock_skew_$::env(OWN_TOP)_$corner]
  if {$budget ne ""} {
    lappend keys clock_budget_$::env(OWN_TOP)_flops clock_budget_$::env(OWN_TOP)_srams
  }
}

if {[catch {source scripts/signoff/flat_design.tcl} message]} {
  puts stderr "clock report not run: $message"
  if {[llength [info procs judge]]} {
    foreach key $keys {
      judge $key 0 "not run: $message"
    }
    finish
  }
  exit 1
}

if {!$clock_tree_built} {
  foreach key $keys {
    judge $key 0 "not measurable, no clock tree in [join $untreed {, }] ($source_text)"
  }
  finish
}

# Rising-edge arrival at every register and SRAM clock pin of clk, late and
# the mean of early and late. Clock gates are not sinks.
set late [dict create]
set mean [dict create]
set sram [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set instance [$pin instance]
  set gate 0
  foreach output [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set early_time [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
  set late_time [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
  set name [get_full_name $instance]
  dict set late $name $late_time
  dict set mean $name [expr {($early_time + $late_time) / 2}]
  dict set sram $name [string match fakeram* [get_property $instance ref_name]]
}

proc level_of {name} {
  global top
  expr {[regexp {^(u_[a-z]+[0-9]*)/} $name -> instance] ? $instance : $top}
}

proc spread {times} {
  if {![llength $times]} {
    return "none"
  }
  set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  format "%s / %s / %s ps (%d pins)" [ps [tcl::mathfunc::min {*}$times]] [ps $average] \
    [ps [tcl::mathfunc::max {*}$times]] [llength $times]
}

# Arrivals by level, flops and SRAMs apart
set groups [dict create]
dict for {name time} $mean {
  dict lappend groups "[level_of $name] [expr {[dict get $sram $name] ? {SRAMs} : {flops}}]" $time
}
set report [open $out_dir/clock.txt w]
puts $report "# clk at $corner, min / mean / max of the mean arrival ($source_text)"
foreach group [lsort [dict keys $groups]] {
  puts $report "$group: [spread [dict get $groups $group]]"
}

# Skew within each level
set level_skew [dict create]
dict for {name time} $mean {
  dict lappend level_skew [level_of $name] $time
}
dict for {level times} $level_skew {
  set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  puts $report "skew in $level: [ps $skew] ps"
  dict set level_skew $level $skew
}

if {$top ne "rac_top"} {
  set skew [dict get $level_skew $top]
  judge clock_skew_${top}_$corner [expr {$skew <= $partition_limit * 1e-12}] \
    "[ps $skew] ps (at most $partition_limit) over [dict size $mean] pins ($source_text)"
  if {$budget ne ""} {
    foreach kind {flops SRAMs} key [list clock_budget_${top}_flops clock_budget_${top}_srams] {
      set times [dict get $groups "$top $kind"]
      set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set passed [expr {$average >= ($budget - $tolerance) * 1e-12 && $average <= ($budget + $late_tolerance) * 1e-12}]
      judge $key $passed "mean [ps $average] ps against $budget -$tolerance/+$late_tolerance ps, [spread $times] ($source_text)"
    }
  }
  close $report
  finish
}

# Insertion delay from the clk pin
lassign [lsort -real -decreasing -stride 2 -index 1 $late] latest_pin latest
judge clock_insertion_$corner [expr {$latest <= $insertion_limit * 1e-12}] \
  "[ps $latest] ps (at most $insertion_limit) at $latest_pin, late arrival ($source_text)"

# Skew across the hierarchy
set times [dict values $mean]
set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
set inner [lmap {level value} $level_skew {string cat "$level [ps $value]"}]
judge clock_skew_hierarchy_$corner [expr {$skew <= $hierarchy_limit * 1e-12}] \
  "[ps $skew] ps (at most $hierarchy_limit) over [dict size $mean] pins, within levels [join $inner {, }] ps ($source_text)"

proc timed_registers {cells} {
  global mean
  set names {}
  foreach cell $cells {
    if {[dict exists $mean [get_full_name $cell]]} {
      lappend names [get_full_name $cell]
    }
  }
  return $names
}

# Port registers against the registers on the other side of each partition
# pin. Scan and test pins carry no port register.
set worst 0.0
set worst_pin ""
set over 0
set pairs 0
foreach instance [get_cells -filter "is_hierarchical == 1"] {
  foreach pin [get_pins -of_objects $instance] {
    set port [get_property $pin name]
    if {[regexp {^(clk|scan_.*|test_mode)$} [regsub {\[.*} $port ""]]} {
      continue
    }
    set fanin [get_fanin -to $pin -flat -startpoints_only -only_cells]
    set fanout [get_fanout -from $pin -flat -endpoints_only -only_cells]
    set launch [timed_registers $fanin]
    set capture [timed_registers $fanout]
    if {![llength $launch] || ![llength $capture]} {
      continue
    }
    incr pairs
    set pin_skew 0.0
    foreach from $launch {
      foreach to $capture {
        set pin_skew [expr {max($pin_skew, abs([dict get $mean $to] - [dict get $mean $from]))}]
      }
    }
    if {$pin_skew > $port_limit * 1e-12} {
      incr over
    }
    if {$pin_skew > $worst} {
      set worst $pin_skew
      set worst_pin [get_full_name $pin]
    }
  }
}
if {!$pairs} {
  judge clock_skew_port_$corner 0 "no partition pin has registers on both sides"
} else {
  judge clock_skew_port_$corner [expr {$worst <= $port_limit * 1e-12}] \
    "[ps $worst] ps (aim $port_limit) at $worst_pin, $over of $pairs pins over ($source_text)"
}
close $report
finish
