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
foreach file [concat $::env(OWN_NETLISTS) [lmap entry $::env(OWN_SPEFS) {lindex [split $entry =] 1}]] {
  if {![file readable $file]} {
    error "missing $file"
  }
}

# Liberty of one corner
set tag [string toupper $corner]
foreach flavor $cell_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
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

# The SDC counts port budgets from the tree's mean arrival once this is 1
set clock_tree_built [expr {[llength $untreed] == 0}]
read_sdc $::env(OWN_SDC)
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

# Every register must see a clock. OpenSTA passes no edge through an ICG whose
# ENA or SE is held at 1, as SE is in shift mode, and we stop rather than
# time part of the design.
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![sta::is_clock $pin]} {
    incr unclocked
  }
}
if {$unclocked} {
  error "$unclocked register clock pins see no clock"
}
