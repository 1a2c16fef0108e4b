# Timing at the same endpoints as the flow and as the sign-off read it
set side $::env(COMPARE_SIDE)
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set sdc $::env(COMPARE_SDC)
set out_file $::env(COMPARE_OUT)

# The flow's reading: both corners in one session, the partitions' views
# at the top and the flow's extraction of the routed database
if {$side eq "flow"} {
  source flow/corners.tcl
  source flow/top_views.tcl
  read_corners $timing_corners
  if {$level eq "rac_top"} {
    read_partition_views $timing_corners
  }
  read_db $build_dir/final.odb
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  extract_routed
  read_sdc $sdc
  set corner_args [list -corner $corner]
} else {
  foreach lib $::env(COMPARE_LIBS) {
    read_liberty $lib
  }
  read_db $::env(COMPARE_ODB)
  read_spef $::env(COMPARE_SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set corner_args {}
}

proc unit {name} {
  if {[regexp {^(u_[a-z]+[0-9]*)/} $name -> instance]} {
    return $instance
  }
  regsub {\$.*$} $name {} name
  regsub {/[^/]*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[k]} name
  regsub {\.q(\[k\])?$} $name {} name
  return $name
}

proc path_line {check end} {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set start_unit [expr {[[get_property $end startpoint] is_top_level_port] ? "port" : [unit $start]}]
  format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $check $finish $start "$start_unit>[unit $finish]" \
    [expr {[$end slack] * 1e12}] [expr {[$end data_arrival_time] * 1e12}] \
    [get_property [lindex [get_property $end points] 0] arrival] [expr {[$end target_clk_delay] * 1e12}]
}

set out [open $out_file w]
if {$side eq "signoff"} {
  # The worst 20 of each check, and the worst hold endpoint of each class
  foreach check {setup hold} delay {max min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    foreach end [lrange [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] 0 19] {
      puts $out "worst\t[path_line $check $end]"
    }
  }
  set classes [dict create]
  foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max 1e6] {
    set line [path_line hold $end]
    set class [lindex [split $line \t] 3]
    if {![dict exists $classes $class] || [$end slack] < [lindex [dict get $classes $class] 0]} {
      dict set classes $class [list [$end slack] $line]
    }
  }
  dict for {class entry} $classes {
    puts $out "class\t[lindex $entry 1]"
  }
} else {
  set stream [open $::env(COMPARE_ENDPOINTS)]
  foreach line [split [string trim [read $stream]] \n] {
    lassign [split $line \t] kind check pin
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports $pin]
    }
    set ends [find_timing_paths -to $object -path_delay $delay -group_path_count 1 {*}$corner_args]
    if {![llength $ends]} {
      error "no $check path to $pin"
    }
    puts $out "$kind\t[path_line $check [lindex $ends 0]]"
  }
  close $stream
}
close $out
