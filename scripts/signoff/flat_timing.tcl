# Setup and hold of the whole hierarchy, one mode at one corner
set keys [list flat_timing_setup_$::env(OWN_MODE)_$::env(OWN_CORNER) flat_timing_hold_$::env(OWN_MODE)_$::env(OWN_CORNER)]

# Ten SRAMs in each channel and two in the scheduler
set sram_count 42

if {[catch {
  # Aims of the client inputs in func mode (ps)
  if {$::env(OWN_MODE) eq "func"} {
    foreach name {setup hold} variable {OWN_AIM_CLIENT_SETUP OWN_AIM_CLIENT_HOLD} {
      if {![info exists ::env($variable)] || ![string is double -strict $::env($variable)]} {
        error "$variable is not set to a number of ps"
      }
      set aims($name) $::env($variable)
    }
  }

  source scripts/signoff/flat_design.tcl

  # SRAM derate. The SDC finds the SRAM cells by name and applies nothing
  # where no name matches, so we read the derates back with write_sdc and
  # look up each SRAM instance among them.
  write_sdc $out_dir/constraints.sdc
  set stream [open $out_dir/constraints.sdc]
  set written [read $stream]
  close $stream
  set derated [dict create]
  foreach {line side factor kind names} [regexp -all -inline -line \
      {^set_timing_derate -cell_delay -(early|late) ([0-9.]+) \[get_(lib_cells|cells) \{([^\}]*)\}\]$} $written] {
    foreach name $names {
      set name [expr {$kind eq "lib_cells" ? [lindex [split $name /] end] : $name}]
      dict set derated $kind $name $side $factor
    }
  }
  set srams {}
  foreach cell $sram_cells {
    lappend srams {*}[get_cells -quiet -hierarchical -filter "ref_name == $cell" *]
  }
  set bare {}
  set factors {}
  foreach sram $srams {
    set name [get_full_name $sram]
    set found [dict create]
    foreach kind {lib_cells cells} key [list [get_property $sram ref_name] $name] {
      if {[dict exists $derated $kind $key]} {
        set found [dict merge $found [dict get $derated $kind $key]]
      }
    }
    if {![dict exists $found early] || ![dict exists $found late]
        || [dict get $found early] >= 1 || [dict get $found late] <= 1} {
      lappend bare $name
    } else {
      lappend factors "[dict get $found early] early and [dict get $found late] late"
    }
  }
  if {[llength $srams] != $sram_count || [llength $bare]} {
    set text "[llength $srams] SRAM instances in the design, $sram_count expected, [llength $bare] without a cell delay derate"
    error [expr {[llength $bare] ? "$text, first [lindex $bare 0]" : $text}]
  }
  set line "note flat_timing_sram_derate_${mode}_$corner  $sram_count SRAM instances derated [join [lsort -unique $factors] {, }]"
  puts $result $line
  puts $line
} message]} {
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

# Worst paths, and the 1000 worst endpoints of each group for comparisons
set paths $out_dir/paths.txt
report_checks -path_delay max -group_path_count 20 -format end > $paths
report_checks -path_delay min -group_path_count 20 -format end >> $paths
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} >> $paths
report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} >> $paths
report_checks -path_delay max -group_path_count 1000 -format end > $out_dir/endpoints.txt
report_checks -path_delay min -group_path_count 1000 -format end >> $out_dir/endpoints.txt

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

# The client inputs of the channels in func mode: setup at SS and hold at
# FF against their aims, the other corner noted
if {$mode eq "func"} {
  set clients [get_ports -quiet {client*_data* client*_valid*}]
  if {![llength $clients]} {
    error "no client input in $top"
  }
  foreach side {max min} name {setup hold} aim_corner {ss ff} {
    set report $out_dir/client_$name.txt
    report_checks -from $clients -path_delay $side -format end -group_path_count 1 > $report
    set stream [open $report]
    set text [read $stream]
    close $stream
    if {![regexp -line {^(\S+)[ \t].*[ \t](-?[0-9.]+) \((MET|VIOLATED)\)$} $text -> pin slack]} {
      error "no $name path from the client inputs in: [string range $text 0 300]"
    }
    set key flat_timing_client_${name}_${mode}_$corner
    if {$corner eq $aim_corner} {
      set status [expr {$slack >= $aims($name) ? "MET" : "MISSED"}]
      set text [format "%+.1f ps at %s (aim at least %+g ps) %s" $slack $pin $aims($name) $status]
      puts $result "aim $key  $text"
      puts "AIM $key  $text"
    } else {
      set line "note $key  [format %.1f $slack] ps at $pin"
      puts $result $line
      puts $line
    }
  }
}
finish
