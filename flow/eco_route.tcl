# Cells changed by an ECO, and the routing of their nets again

# Master, place and nets of every cell, to find what an ECO changes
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

# Nets of new, removed, resized or moved cells lose their wires and are
# routed again, inside an incremental global route that the caller started
proc route_changes {before drc_report} {
  global routing_layers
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
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top
}
