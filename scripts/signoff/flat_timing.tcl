# Setup and hold of the whole hierarchy, one mode at one corner
set keys [list flat_timing_setup_$::env(OWN_MODE)_$::env(OWN_CORNER) flat_timing_hold_$::env(OWN_MODE)_$::env(OWN_CORNER)]

if {[catch {source scripts/signoff/flat_design.tcl} message]} {
  puts stderr "flat timing not run: $message"
  if {[llength [info procs judge]]} {
    foreach key $keys {
      judge $key 0 "not run: $message"
    }
    finish
  }
  exit 1
}

set note [expr {$clock_tree_built ? $source_text : "$source_text, ideal clocks"}]

# Worst paths
set paths $out_dir/paths.txt
report_checks -path_delay max -group_path_count 20 -format end > $paths
report_checks -path_delay min -group_path_count 20 -format end >> $paths
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} >> $paths
report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} >> $paths

# Failing endpoints by level
foreach key $keys side {max min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set failing [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
  set by_level [dict create]
  foreach end $failing {
    set name [get_full_name [$end pin]]
    set level [expr {[regexp {^(u_[a-z]+[0-9]*)/} $name -> instance] ? $instance : $top}]
    dict incr by_level $level
  }
  set where ""
  if {[llength $failing]} {
    set where " at [get_full_name [[lindex $failing 0] pin]]"
    set counts [lmap {level count} $by_level {string cat "$level $count"}]
    append where ", [llength $failing] endpoints below 0 ([join $counts {, }]), TNS [ps $total] ps"
  }
  judge $key [expr {$worst >= 0}] "[ps $worst] ps$where ($note)"
}

# The client inputs of the channels, whose margins release 1.1 aims at
# (+20 ps of setup at SS and +10 ps of hold at FF): their worst paths, noted
# and not judged
if {$mode eq "func"} {
  set clients [get_ports -quiet {client*_data* client*_valid*}]
  if {![llength $clients]} {
    error "no client input in $top"
  }
  foreach side {max min} name {setup hold} {
    set report $out_dir/client_$name.txt
    report_checks -from $clients -path_delay $side -format end -group_path_count 1 > $report
    set stream [open $report]
    set text [read $stream]
    close $stream
    if {![regexp -line {^(\S+)[ \t].*[ \t](-?[0-9.]+) \((MET|VIOLATED)\)$} $text -> pin slack]} {
      error "no $name path from the client inputs in: [string range $text 0 300]"
    }
    set line "note flat_timing_client_${name}_${mode}_$::env(OWN_CORNER)  [format %.1f $slack] ps at $pin"
    puts $result $line
    puts $line
  }
}
finish
