# Synthesis of one level, with the settings from tools.mk as key value pairs
set_thread_count [dict get $argv threads]

# Slow corner libraries, with the macros last because the first sets the units
read_liberty [dict get $argv libs]

# Cells that must not be used. DFFHQx4 has no scan twin, and scan flops
# come from the scan step after placement.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*}

# Design
set blackboxes [dict get $argv blackboxes]
set rtl_options [list -top [dict get $argv top]]
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}[split [string trim [read [open [dict get $argv sources]]]] "\n"]

# Units kept apart, for a count of cells by unit only
if {[dict exists $argv units]} {
  set_keep_hierarchy [dict get $argv units]
}

# Registers keep their names, values and polarity and stay apart, so that
# the netlist pairs register by register with the RTL.
set_reset_inputs [dict get $argv resets]
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constraints. Port budgets count from the mean clock arrival at the
# registers, so the tree's delay drops out at the ports.
read_sdc -read_dir /opt/signoff [dict get $argv sdc]
set_clock_latency 0 [all_clocks]

# Clock gates stay as instantiated, also one whose enable is constant
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell liberty_cell]
  if {$master ne "" && [string match ICG* [get_name $master]]} {
    set_dont_touch $cell
  }
}

set out [dict get $argv out]
synthesize -effort [dict get $argv effort] -stages $out/stages

# Reports
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_self_check > $out/self_check.txt

# Summary for the cell counts. Black boxes are counted at their own level,
# and the slack is that of the layout estimate, which buffers wide nets.
set cells 0
set slvt 0
set macros 0
set cell_area 0
set macro_area 0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {$master in $blackboxes} continue
  incr cells
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
  } else {
    set cell_area [expr {$cell_area + [get_property $cell area]}]
  }
  if {[string match *_SL $master]} {
    incr slvt
  }
}

set estimate [read [open $out/estimate.txt]]
regexp {slack (-?[0-9.]+)} $estimate -> slack

set summary [open $out/summary.txt w]
puts $summary "cells $cells"
puts $summary "registers [llength [all_registers -cells]]"
puts $summary "macros $macros"
puts $summary "slvt_cells $slvt"
puts $summary "cell_area [format %.1f $cell_area]"
puts $summary "macro_area [format %.1f $macro_area]"
puts $summary "slack_estimate $slack"
puts $summary "slack_ideal [format %.1f [worst_slack -max]]"
puts $summary "tns_ideal [format %.1f [total_negative_slack -max]]"
close $summary

write_netlist $out/synth.v
