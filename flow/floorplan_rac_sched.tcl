# Scheduler: calendar SRAMs on the north edge, returns east and west, line south

# The two calendar memories face each other across an alley at the middle of
# the north edge, away from the crossbar that fills the south half.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 2} {
  error "expected two $sram_master, found [llength $srams]"
}
set master [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set core [$block getCoreArea]
set core_north [ord::dbu_to_microns [$core yMax]]
set middle [expr {$die_width / 2}]
set y [expr {$core_north - $sram_height}]
place_macro -macro_name [lindex $srams 0] \
  -location [list [expr {$middle - $sram_alley / 2 - $sram_width}] $y] -orientation MY
place_macro -macro_name [lindex $srams 1] \
  -location [list [expr {$middle + $sram_alley / 2}] $y] -orientation R0
set macro_halo $sram_halo

# The rows in the alley are fed by one M5 strap on each side, and the west
# one stops about 1.7 um short of the core's north edge. A clock buffer in
# the alley's top row then dropped 0.56% of VDD against the partition's
# 0.5% (whole sign-off of the scheduler on the first routed outline), so no
# cell stands in the alley's top seven rows. The blockage keeps 0.3 um clear
# of each halo, where the fixed edge cells of the alley's rows stand.
set alley_rows 7
set alley_inset [expr {$sram_halo + 0.3}]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
odb::dbBlockage_create $block \
  [ord::microns_to_dbu [expr {$middle - $sram_alley / 2 + $alley_inset}]] \
  [ord::microns_to_dbu [expr {$core_north - $alley_rows * $row_height}]] \
  [ord::microns_to_dbu [expr {$middle + $sram_alley / 2 - $alley_inset}]] \
  [ord::microns_to_dbu $core_north]

# Returns on the sides, the line word in the middle of the south edge
lassign $pins_near_span near_low near_high
lassign $pins_far_span far_low far_high
set side_ports {}
foreach {edge near far} [list west $pins_west $pins_west_far east $pins_east $pins_east_far] {
  set ports [bus_list $near]
  place_edge_pins $edge $ports $layers_horizontal [expr {$near_low * $die_height}] [expr {$near_high * $die_height}]
  lappend side_ports {*}$ports
  set ports [bus_list $far]
  place_edge_pins $edge $ports $layers_horizontal [expr {$far_low * $die_height}] [expr {$far_high * $die_height}]
  lappend side_ports {*}$ports
}

lassign $pins_line_span line_low line_high
set line_from [expr {$line_low * $die_width}]
set line_to [expr {$line_high * $die_width}]
set line_ports [bus_list $pins_south_middle]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary
set clock_gap [list [list [expr {$middle - 1.0}] [expr {$middle + 1.0}]]]
place_edge_pins south $line_ports $layers_vertical $line_from $line_to $clock_gap
set other_ports [remaining_ports [concat $side_ports $line_ports clk]]
set half [expr {[llength $other_ports] / 2}]
place_edge_pins south [lrange $other_ports 0 [expr {$half - 1}]] $layers_vertical 2.0 $line_from
place_edge_pins south [lrange $other_ports $half end] $layers_vertical $line_to [expr {$die_width - 2.0}]
