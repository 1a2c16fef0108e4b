# Loads one level, or the top with its partitions, for the own timing checks
set platform $::env(PLATFORM_DIR)
set top $::env(OWN_TOP)
set mode $::env(OWN_MODE)
set corner $::env(OWN_CORNER)
set out_dir $::env(OWN_OUT)
set source_text $::env(OWN_SOURCE)
source flow/config/common.tcl

# Results go to result.txt, which ends with a line "end" once every check has
# been judged, so a run that stops early leaves an unfinished file
set result [open $out_dir/result.txt w]
puts $result "# $top $mode $corner, $source_text"

set missed 0

proc judge {key passed text} {
  global result missed
  puts $result "[expr {$passed ? {pass} : {miss}}] $key  $text"
  puts "[expr {$passed ? {PASS} : {MISS}}] $key  $text"
  set missed [expr {$missed || !$passed}]
}

# Closes the results and ends the session, with status 1 after a miss
proc finish {} {
  global result missed
  puts $result end
  close $result
  exit $missed
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Every input must be there
foreach file [concat $::env(OWN_SDC) $::env(OWN_NETLISTS) [lmap entry $::env(OWN_SPEFS) {lindex [split $entry =] 1}]] {
  if {![file readable $file]} {
    error "missing $file"
  }
}

# An SDC that must stand alone, as the hand-off's do, sources nothing and
# does not name the folder of the sign-off's helper (FLAT_SDC_HIDDEN)
if {[info exists ::env(FLAT_SDC_HIDDEN)]} {
  set stream [open $::env(OWN_SDC)]
  set sdc_text [read $stream]
  close $stream
  if {[regexp -line {^(?:[^#\n]*[;\[\{])?\s*source\s.*$} $sdc_text line]} {
    error "$::env(OWN_SDC) has a source line: [string trim $line]"
  }
  if {[string first $::env(FLAT_SDC_HIDDEN) $sdc_text] >= 0} {
    error "$::env(OWN_SDC) names $::env(FLAT_SDC_HIDDEN)"
  }
}

# Liberty of one corner
set tag [string toupper $corner]
foreach flavor $cell_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_*.lib*]] 0]
  }
}
set sram_cells {fakeram_256x64 fakeram7_256x32}
foreach macro $sram_cells {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Netlists
foreach netlist $::env(OWN_NETLISTS) {
  read_verilog $netlist
}
link_design $top

# Parasitics, each partition copy by its instance path
foreach entry $::env(OWN_SPEFS) {
  lassign [split $entry =] path spef
  set divider [lindex [exec grep -m 1 {^\*DIVIDER} $spef] 1]
  if {$divider ne "/"} {
    error "$spef divides names with $divider, and only / is read here"
  }
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
puts "parasitics: $source_text"

# Clock tree of each level. Before the tree is built the clock port drives
# every register itself, and a propagated clock on that net means nothing.
# A built tree leaves a few buffers on it, far fewer than 64.
set levels [list .]
foreach instance [get_cells -filter "is_hierarchical == 1"] {
  lappend levels [get_full_name $instance]
}
set untreed {}
foreach level $levels {
  set net [get_nets [expr {$level eq "." ? "clk" : "$level/clk"}]]
  set loads [llength [get_pins -of_objects $net -filter "is_hierarchical == 0 && direction == input"]]
  if {$loads > 64} {
    lappend untreed "[expr {$level eq "." ? $top : $level}] ($loads loads on clk)"
  }
}

# The SDC counts port budgets from the tree's mean arrival once this is 1.
# The top's own timing, its timing views and the hand-off's resolved SDC
# take that mean over the top's registers, with the partitions as views,
# so the partitions' clock inputs are held while the SDC is read.
set clock_tree_built [expr {[llength $untreed] == 0}]
set partition_clocks {}
foreach level [lrange $levels 1 end] {
  foreach pin [get_pins -of_objects [get_nets $level/clk] -filter "is_hierarchical == 0 && direction == input"] {
    if {[string first $level/ [get_full_name $pin]] == 0} {
      lappend partition_clocks $pin
    }
  }
}
if {[llength $partition_clocks]} {
  set_case_analysis 0 $partition_clocks
}
read_sdc $::env(OWN_SDC)
if {[llength $partition_clocks]} {
  unset_case_analysis $partition_clocks
}

# Port delays against a reference pin, restated against the clock with the
# pin's latest rising arrival in the -max delays and its earliest in the -min
# delays, added to an input delay and taken from an output delay, as the
# resolved SDC states them. The layout tool's timer would otherwise time an
# output delay against the pin as a capture clock, with the earliest arrival
# in the -max delays and reconvergence credit.
write_sdc $out_dir/constraints_read.sdc
set stream [open $out_dir/constraints_read.sdc]
set written [read $stream]
close $stream
set references [dict create]
foreach line [split $written "\n"] {
  if {[string first -reference_pin $line] < 0} {
    continue
  }
  if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\]( -max| -min)? -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
      $line -> kind value clock side pin port]} {
    error "unparsed port delay in $out_dir/constraints_read.sdc: $line"
  }
  if {![dict exists $references $clock $pin]} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
      error "no rising arrival of $clock at $pin: $text"
    }
    dict set references $clock $pin [list $early $late]
  }
  lassign [dict get $references $clock $pin] early late
  set sign [expr {$kind eq "input" ? 1 : -1}]
  foreach bound [expr {$side eq "" ? {max min} : [string trimleft $side " -"]}] {
    set arrival [expr {$bound eq "max" ? $late : $early}]
    set_${kind}_delay -clock [get_clocks $clock] -$bound [expr {$value + $sign * $arrival}] [get_ports $port]
  }
}
dict for {clock pins} $references {
  dict for {pin arrivals} $pins {
    puts "port delays of $clock from $pin, [lindex $arrivals 0] to [lindex $arrivals 1] ps"
  }
}

if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
  puts "clocks: propagated"
} else {
  puts "clocks: ideal, no clock tree in [join $untreed {, }]"
}

# Parasitics must cover nearly every driver. Constant nets are not estimated.
# The drivers without parasitics go to annotation.txt, which the hand-off
# holds against its list.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set stream [open $out_dir/annotation.txt w]
puts $stream $annotation
close $stream
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no annotation count in: [string range $annotation 0 200]"
}
set drivers [llength [get_pins -hierarchical * -filter "direction == output"]]
puts "parasitics: $unannotated of $drivers drivers unannotated"
if {$unannotated > 0.01 * $drivers} {
  error "$unannotated of $drivers drivers have no parasitics"
}

# A clock gate whose test pin is held at 1, as scan_en holds it in shift
# mode, passes only the falling edge in OpenSTA, because the cell's
# conditional fall arc then replaces its plain arc, and the registers behind
# it go untimed. Those test pins are held at 0 instead, which leaves the
# gate's delay arcs as they are, in both timers alike.
set gate_tests {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
  set pin [get_pins [get_full_name $gate]/SE]
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend gate_tests $pin
  }
}
if {[llength $gate_tests]} {
  set_case_analysis 0 $gate_tests
  puts "clock gates: [llength $gate_tests] test pins held at 0 in place of 1"
}

# Every register must see the rising edge of its clock, and we stop rather
# than time part of the design
set unclocked {}
foreach pin [all_registers -clock_pins] {
  with_output_to_variable text [list report_arrival $pin]
  if {![regexp {\(\S+ \^\) r [0-9][0-9.]*:} $text]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  error "[llength $unclocked] register clock pins see no rising clock edge, first [lindex $unclocked 0]"
}
