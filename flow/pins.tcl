# Pin placement helpers

# Bits of a port or bus in index order
proc port_bits {name} {
  set bits {}
  foreach port [get_ports -quiet "${name}\[*\]"] {
    set port_name [get_name $port]
    regexp {\[(\d+)\]$} $port_name -> index
    lappend bits [list $index $port_name]
  }
  if {$bits eq ""} {
    if {[get_ports -quiet $name] eq ""} {
      error "no port $name"
    }
    return [list $name]
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc bus_list {names} {
  set ports {}
  foreach name $names {
    lappend ports {*}[port_bits $name]
  }
  return $ports
}

# Free pin sites on one layer along an edge, every other track, clear of the
# grid's straps. Coordinates are in microns along the edge.
proc pin_sites {layer from to blocked} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set scale [$block getDbUnitsPerMicron]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set sites {}
  set count 0
  foreach track $tracks {
    set position [expr {double($track) / $scale}]
    if {$position < $from || $position > $to} {
      continue
    }
    incr count
    if {$count % 2} {
      continue
    }
    set free 1
    foreach span $blocked {
      if {$position > [lindex $span 0] && $position < [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend sites [list $position $layer]
    }
  }
  return $sites
}

# Straps of the grid on a layer as spans along the edge
proc strap_spans {layer low high} {
  global grid_straps
  set spans {}
  if {![dict exists $grid_straps $layer]} {
    return $spans
  }
  lassign [dict get $grid_straps $layer] offset pitch width spacing
  set origin [expr {[ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]}]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set origin [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
  }
  set keep 0.06
  for {set start [expr {$origin + $offset}]} {$start < $high} {set start [expr {$start + $pitch}]} {
    lappend spans [list [expr {$start - $keep}] [expr {$start + 2 * $width + $spacing + $keep}]]
  }
  return $spans
}

# Places ports in the given order along part of an edge (from and to are in
# microns along it, west to east or south to north).
proc place_edge_pins {edge ports layers from to {reserved {}}} {
  set die [[ord::get_db_block] getDieArea]
  set sites {}
  foreach layer $layers {
    set blocked [concat [strap_spans $layer $from $to] $reserved]
    lappend sites {*}[pin_sites $layer $from $to $blocked]
  }
  set sites [lsort -real -index 0 $sites]
  set count [llength $ports]
  set free [llength $sites]
  if {$free < $count} {
    error "$edge edge: $count pins for $free sites between $from and $to"
  }
  set index 0
  foreach port $ports {
    lassign [lindex $sites [expr {int(($index + 0.5) * $free / $count)}]] position layer
    switch $edge {
      north {set location [list $position [ord::dbu_to_microns [$die yMax]]]}
      south {set location [list $position [ord::dbu_to_microns [$die yMin]]]}
      east {set location [list [ord::dbu_to_microns [$die xMax]] $position]}
      west {set location [list [ord::dbu_to_microns [$die xMin]] $position]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Ports that no list names yet, in name order
proc remaining_ports {placed} {
  set rest {}
  foreach port [get_ports *] {
    set name [get_name $port]
    if {[lsearch -exact $placed $name] < 0} {
      lappend rest $name
    }
  }
  return [lsort -dictionary $rest]
}
