# Read-back of a resolved SDC in OpenSTA, in a session kept away from the
# sign-off's helper
set sdc $::env(READBACK_SDC)
set hidden [file normalize $::env(READBACK_HIDDEN)]
set tolerance $::env(READBACK_TOLERANCE)
set kind sdc_$::env(SDC_MODE)_$::env(SDC_CORNER)

# One line, pass or fail, and a last line "end" once the SDC has been judged
set out [open $::env(READBACK_OUT) w]

proc judge {passed text} {
  global out kind sdc
  set verdict [expr {$passed ? "pass" : "fail"}]
  puts $out "$verdict $::env(SDC_LEVEL) $kind [file tail $sdc]  $text"
  puts "[string toupper $verdict] $::env(SDC_LEVEL) $kind [file tail $sdc]  $text"
  puts $out end
  close $out
  exit [expr {!$passed}]
}

proc under_hidden {path} {
  global hidden
  set path [file normalize $path]
  return [expr {$path eq $hidden || [string first $hidden/ $path] == 0}]
}

# Nothing under the helper's folder may be sourced
rename source source_anywhere
proc source {args} {
  if {[under_hidden [lindex $args end]]} {
    error "refused to source [lindex $args end]"
  }
  uplevel 1 [list source_anywhere {*}$args]
}

if {![file readable $sdc]} {
  judge 0 missing
}
set file [open $sdc]
set text [read $file]
close $file
if {[string first $hidden $text] >= 0} {
  judge 0 "names $hidden"
}
if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $text]} {
  judge 0 "calls the helper's procedures"
}

# The project's slacks, as the generator measured them
proc read_slacks {path} {
  if {![file readable $path]} {
    error "missing $path"
  }
  set file [open $path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  if {[lindex $lines end] ne "end"} {
    error "$path is unfinished"
  }
  set slacks [dict create]
  foreach line [lrange $lines 0 end-1] {
    if {[string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 3} {
      error "unparsed line of $path: $line"
    }
    lassign $line port setup hold
    foreach slack [list $setup $hold] {
      if {$slack ne "none" && ![string is double -strict $slack]} {
        error "unparsed line of $path: $line"
      }
    }
    dict set slacks $port [list $setup $hold]
  }
  return $slacks
}

if {[catch {
  set project [read_slacks $::env(READBACK_SLACKS)]
  source scripts/handoff/level_timing.tcl
} message]} {
  judge 0 "not run: [lindex [split $message "\n"] 0]"
}
if {[catch {read_sdc $sdc} message]} {
  judge 0 "not read: [lindex [split $message "\n"] 0]"
}
if {[llength [info commands at_mean_arrival]] || [namespace exists ::clock_arrival]} {
  judge 0 "the helper was loaded"
}

# Slack of every port against the project's, setup and hold apart
set resolved [dict create]
foreach row [port_slacks] {
  dict set resolved [lindex $row 0] [lrange $row 1 2]
}
set problems {}
if {[lsort [dict keys $resolved]] ne [lsort [dict keys $project]]} {
  lappend problems "ports differ from the project's table"
}
set largest 0.0
set where ""
set timed {0 0}
set differing 0
dict for {port pair} $project {
  if {![dict exists $resolved $port]} {
    continue
  }
  foreach side {0 1} name {setup hold} theirs $pair ours [dict get $resolved $port] {
    if {$theirs eq "none" && $ours eq "none"} {
      continue
    }
    lset timed $side [expr {[lindex $timed $side] + 1}]
    if {$theirs eq "none" || $ours eq "none"} {
      incr differing
      lappend problems "$port $name is timed on one side only ($theirs against $ours)"
      continue
    }
    set difference [expr {abs($ours - $theirs)}]
    if {$difference > $largest} {
      set largest $difference
      set where " at $port $name"
    }
    if {$difference > $tolerance} {
      incr differing
    }
  }
}
set figures [format "%d ports, %d timed in setup and %d in hold, largest difference %.4f ps%s" \
  [dict size $project] {*}$timed $largest $where]
if {$differing} {
  lappend problems "$differing slacks differ by more than $tolerance ps"
}
if {[llength $problems]} {
  judge 0 "$figures; [join [lrange $problems 0 2] {; }]"
}
judge 1 $figures
