# Timing repair on the extracted wires of the routed partition, with the
# cells that it changes legalized and their nets routed again
source flow/corners.tcl
source flow/figures.tcl
read_corners $timing_corners
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_delay_cells]
set_routing_layers -signal [join $routing_layers -]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $::env(SDC)
report_figures before $timing_corners

# Master, place and nets of every cell, to find what the actions change
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

remove_fillers
set before [cell_states]
global_route -start_incremental
foreach action $eco_actions {
  switch $action {
    setup {
      repair_timing -setup -setup_margin $setup_margin
    }
    hold {
      repair_timing -hold -hold_margin $hold_margin
    }
    default {
      error "unknown ECO action '$action'"
    }
  }
}
detailed_placement
check_placement

# Nets of new, removed, resized or moved cells lose their wires
set after [cell_states]
set changed {}
dict for {name state} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $state} {
    lappend changed $state
  }
}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    lappend changed $state
  }
}
set block [ord::get_db_block]
set touched [dict create]
foreach state $changed {
  foreach name [lindex $state 3] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $changed] cells changed, [dict size $touched] nets routed again"
global_route -end_incremental

lassign $routing_layers bottom top
detailed_route -output_drc $build_dir/7_eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $::env(SDC)
report_figures after $timing_corners
