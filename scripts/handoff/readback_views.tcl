# Read-back of a level's LEF and Liberty in OpenROAD
set level $::env(READBACK_LEVEL)
set lef $::env(READBACK_LEF)
set libs $::env(READBACK_LIBS)

# One line a view, pass or fail, and a last line "end" once every view has
# been judged
set out [open $::env(READBACK_OUT) w]

proc line {passed kind file text} {
  global out level
  set verdict [expr {$passed ? "pass" : "fail"}]
  puts $out "$verdict $level $kind [file tail $file]  $text"
  puts "[string toupper $verdict] $level $kind [file tail $file]  $text"
}

# The error's first line; the tool's own message is in the read-back's log
proc first_line {message} {
  return "[lindex [split [string trim $message] "\n"] 0], see the log"
}

# Names of the first list that the second, sorted, lacks
proc lacking {names sorted} {
  set found {}
  foreach name $names {
    if {[lsearch -sorted $sorted $name] < 0} {
      lappend found $name
    }
  }
  return $found
}

# LEF: the platform's technology first, then the abstract
set lef_read 0
if {[catch {read_lef $::env(READBACK_TECH_LEF)} message]} {
  set lef_verdict [list 0 "technology LEF not read: [first_line $message]"]
} elseif {![file readable $lef]} {
  set lef_verdict [list 0 missing]
} elseif {[catch {read_lef $lef} message]} {
  set lef_verdict [list 0 "not read: [first_line $message]"]
} elseif {[set master [[ord::get_db] findMaster $level]] eq "NULL"} {
  set lef_verdict [list 0 "read, but no macro $level in it"]
} else {
  set lef_read 1
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set lef_pins {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend lef_pins [$term getName]
    }
  }
  set lef_pins [lsort $lef_pins]
  set lef_verdict [list [expr {[$master getWidth] > 0 && [$master getHeight] > 0 && [llength $lef_pins] > 0}] \
    [format "macro %s, class %s, %.3f x %.3f um, %d signal pins" $level [$master getType] \
      [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [llength $lef_pins]]]
}

# Liberty of each corner: the cell, its arcs by role, and its pins, which
# must be the LEF's signal pins
set compared {}
foreach entry $libs {
  lassign [split $entry =] corner lib
  if {![file readable $lib]} {
    line 0 liberty_$corner $lib "missing"
    continue
  }
  if {[catch {read_liberty $lib} message]} {
    line 0 liberty_$corner $lib "not read: [first_line $message]"
    continue
  }
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {[llength $cell] != 1} {
    line 0 liberty_$corner $lib "read, but no cell $level in a library ${level}_$corner"
    continue
  }
  set cell [lindex $cell 0]
  set pins {}
  foreach port [get_lib_pins ${level}_$corner/$level/*] {
    if {![$port is_bus] && ![$port is_pwr_gnd]} {
      lappend pins [get_name $port]
    }
  }
  set pins [lsort $pins]
  set roles [dict create]
  set arcs {}
  foreach set [$cell timing_arc_sets] {
    set from [$set from]
    set role [$set role]
    # The first arc of each role, for the line
    if {![dict exists $roles $role] && $from ne "NULL" && [llength $arcs] < 3} {
      lappend arcs "[$from name] -> [[$set to] name] ($role)"
    }
    dict incr roles $role
  }
  set counts [lmap {role count} $roles {string cat "$count $role"}]
  set passed [expr {[llength $pins] > 0 && [dict exists $roles {Reg Clk to Q}]}]
  set text "cell $level, [llength $pins] pins, arcs: [join $counts {, }]; e.g. [join $arcs {; }]"
  if {$lef_read} {
    set only_lef [llength [lacking $lef_pins $pins]]
    set only_lib [llength [lacking $pins $lef_pins]]
    if {$only_lef || $only_lib} {
      set passed 0
      append text "; pins differ from the LEF: $only_lef only in the LEF, $only_lib only here"
    } else {
      append text "; pins as in the LEF"
      lappend compared $corner
    }
  }
  line $passed liberty_$corner $lib $text
}

lassign $lef_verdict passed text
if {[llength $compared]} {
  append text ", as in the Liberty at [join $compared { and }]"
}
line $passed lef $lef $text
puts $out end
close $out
