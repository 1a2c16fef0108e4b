# Channel: SRAM block on the return side, client pins north

# SRAMs by bank and slice
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp $sram_name_pattern [$inst getName] -> bank slice]} {
    error "cannot tell bank and slice of [$inst getName]"
  }
  dict set srams $slice $bank $inst
}
set slices [lsort -integer [dict keys $srams]]
puts "SRAM slices: [llength $slices], instances: [llength [concat {*}[dict values $srams]]]"

# Each slice is a pair with the pin edges facing across an alley. The first
# row takes the larger half of the pairs and the block sits in the south-east
# corner of the core, so the mapper has the north and west sides.
set master [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set pair_width [expr {2 * $sram_width + $sram_alley}]
set core [$block getCoreArea]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set first_row [expr {([llength $slices] + 1) / 2}]
set macro_halo $sram_halo

set index 0
foreach slice $slices {
  if {$index < $first_row} {
    set row_pairs $first_row
    set column $index
    set y $core_south
  } else {
    set row_pairs [expr {[llength $slices] - $first_row}]
    set column [expr {$index - $first_row}]
    set y [expr {$core_south + $sram_height + $sram_row_gap}]
  }
  set x [expr {$core_east - ($row_pairs - $column) * $pair_width}]
  place_macro -macro_name [[dict get $srams $slice 0] getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [[dict get $srams $slice 1] getName] \
    -location [list [expr {$x + $sram_width + $sram_alley}] $y] -orientation R0
  incr index
}

# Pins
set north_ports [bus_list $pins_north]
place_edge_pins north $north_ports $layers_vertical 2.0 [expr {$die_width - 2.0}]
set east_ports [bus_list $pins_east]
lassign $pins_east_span low high
place_edge_pins east $east_ports $layers_horizontal [expr {$low * $die_height}] [expr {$high * $die_height}]

set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary
set south_ports [remaining_ports [concat $north_ports $east_ports clk]]
place_edge_pins south $south_ports $layers_vertical 2.0 [expr {$die_width - 2.0}] \
  [list [list [expr {$middle - 1.0}] [expr {$middle + 1.0}]]]
