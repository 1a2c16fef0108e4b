# Resolved SDC of a level, one mode at one corner
source scripts/handoff/level_timing.tcl
set mode $::env(SDC_MODE)
set source_sdc $::env(SDC_SOURCE)
set helper $::env(SDC_HELPER)

# The project's constraints on the routed tree, and the slack of every port
# under them, which the read-back compares with its own
set clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

set table [open $::env(SDC_SLACKS).new w]
puts $table "# $level $mode $corner, $source_sdc: port, setup slack, hold slack (ps)"
foreach row [port_slacks] {
  puts $table [join $row " "]
}
puts $table end
close $table

set file [open $source_sdc]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file

# Variables that hold a clock's reference, as the project sets them
set outside [dict create]
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    dict set outside $name $clock
  }
}
if {![dict size $outside]} {
  error "$source_sdc sets no port reference with at_mean_arrival"
}

# The reference register of each clock and its rising clock arrival there,
# earliest and latest, as the delays of the ports take it
set clocks [lsort -unique [dict values $outside]]
set block [list \
  "# Resolved at [string toupper $corner]: the clock arrival at the register nearest that mean," \
  "# the latest for -max delays and the earliest for -min delays (ps). The" \
  "# figures hold for this layout alone, with propagated clocks." \
  "set_propagated_clock \[all_clocks\]"]
foreach clock $clocks {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} {
    error "at_mean_arrival $clock gave no reference pin: $words"
  }
  set pin [lindex $words 3]
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  foreach side {max min} {
    if {[string first ${clock}_arrival_$side [join $lines "\n"]] >= 0} {
      error "$source_sdc already uses the name ${clock}_arrival_$side"
    }
  }
  lappend block "# $clock at [get_full_name $pin]" \
    "set ${clock}_arrival_max $late" \
    "set ${clock}_arrival_min $early"
  puts "$level $mode $corner: $clock from [get_full_name $pin], $early to $late ps"
}

# Each port delay against its clock with the arrival added in. An output
# delay is subtracted, because the reference pin moves its required time
# and not its arrival.
set resolved {}
set helper_read 0
foreach line $lines {
  if {[regexp {^\s*source\s+(\S+)\s*$} $line -> path] && [file normalize $path] eq [file normalize $helper]} {
    lappend resolved {*}$block
    set helper_read 1
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line]} {
    continue
  }
  if {[regexp {^(\s*)set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\S.*)$} $line -> indent kind name side tail]
      && [dict exists $outside $name]} {
    # The value is one word, which can be a bracketed command with spaces
    set end [string first " " $tail]
    while {$end >= 0 && ![info complete [string range $tail 0 $end-1]]} {
      set end [string first " " $tail $end+1]
    }
    if {$end < 0} {
      error "unparsed line of $source_sdc: $line"
    }
    set value [string range $tail 0 $end-1]
    set rest [string range $tail $end+1 end]
    set clock [dict get $outside $name]
    set sign [expr {$kind eq "input" ? "+" : "-"}]
    lappend resolved "${indent}set_${kind}_delay -clock $clock -$side \[expr {$value $sign \$${clock}_arrival_$side}\] $rest"
    continue
  }

  # A line that still needs the helper stops the session
  if {![regexp {^\s*#} $line]} {
    set names [join [dict keys $outside] |]
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]
        || [string first [file dirname $helper] $line] >= 0
        || [regexp [format {\$\{?(%s)\M} $names] $line]} {
      error "unparsed line of $source_sdc: $line"
    }
  }
  lappend resolved $line
}
if {!$helper_read} {
  error "$source_sdc does not source $helper"
}

# Title line first, then where the file comes from
set out [open $::env(SDC_OUT).new w]
puts $out [lindex $resolved 0]
puts $out "# Written by scripts/handoff/resolve_sdc.tcl from $source_sdc for [string toupper $corner]; do not edit"
puts $out [join [lrange $resolved 1 end] "\n"]
close $out
file rename -force $::env(SDC_OUT).new $::env(SDC_OUT)
file rename -force $::env(SDC_SLACKS).new $::env(SDC_SLACKS)
