# Top: partitions in a row above the corridor, top region on the west

# Partitions from west to east, all with their south edges on the corridor
set x $top_region_width
set y $corridor_height
foreach name $partition_order {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no partition $name"
  }
  set orientation [expr {[lsearch -exact $partition_mirrored $name] >= 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + $channel_gap}]
}
set macro_halo $partition_halo

# No east-west top wire over a partition. The strip above each partition
# holds the port band, whose buffers reach the ports' M5 wires on M2 and M4,
# and the router would take it as a short cut between plain channels. M6 is
# closed over the whole strip, and M2 and M4 by a wall at each end of it.
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set strip_top [[$block getDieArea] yMax]
set wall [ord::microns_to_dbu $strip_wall_width]
foreach name $partition_order {
  set box [[$block findInst $name] getBBox]
  foreach layer $layers_across {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMax] [$box xMax] $strip_top
  }
  foreach layer $strip_walls {
    foreach x [list [$box xMin] [expr {[$box xMax] - $wall}]] {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        $x [$box yMax] [expr {$x + $wall}] $strip_top
    }
  }
}

# The port band: the rows above the partitions, east of the top region.
# The placer keeps out of it, and the clock stage puts the port buffers in
# its top rows.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_bottom [expr {[$core yMax] - $port_band_rows * $row_height}]
set partition_top [tcl::mathfunc::max {*}[lmap name $partition_order {[[$block findInst $name] getBBox] yMax}]]
if {$band_bottom < $partition_top + [ord::microns_to_dbu $partition_halo]} {
  error "port band of $port_band_rows rows overlaps the partitions' halo"
}
set band [odb::dbBlockage_create $block [ord::microns_to_dbu [expr {$top_region_width - $partition_halo}]] \
  $partition_top [$core xMax] [$core yMax]]
$band setSoft

# Client pins straight above the channel's own pins, so the top's wires are
# stubs. Mirrored channels give them in falling bit order.
set placed {}
foreach name $partition_order {
  if {![regexp {u_channel(\d)} $name -> channel]} {
    continue
  }
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match client_* $pin]} {
      continue
    }
    set box [$iterm getBBox]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set port "client${channel}_[string range $pin 7 end]"
    place_pin -pin_name $port -layer $layer -force_to_die_boundary \
      -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $die_top]
    lappend placed $port
  }
}

# Clock in the middle of the north edge
set middle [expr {$die_width / 2}]
place_pin -pin_name $pins_north_clock -layer M7 -location [list $middle $die_top] -force_to_die_boundary
lappend placed $pins_north_clock

# Line word in the middle half of the south edge
set line_ports [bus_list $pins_south_middle]
place_edge_pins south $line_ports $layers_vertical [expr {$die_width / 4}] [expr {3 * $die_width / 4}]
lappend placed {*}$line_ports

# Everything else on the west edge beside the top region
set west_ports [remaining_ports $placed]
place_edge_pins west $west_ports $layers_horizontal 2.0 [expr {$die_height - 2.0}]

# Reset synchronizers beside their pins. The placer would pull them towards
# the middle of their fanout, which leaves the pin's bounded path to their
# asynchronous clears too long, so they are held in a region of the top
# region around the reset pins.
set reset_pins {}
foreach name {rst_n fabric_rst_n} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  lappend reset_pins [expr {([$box yMin] + [$box yMax]) / 2}]
}
set reset_region [odb::dbRegion_create $block reset_synchronizers]
$reset_region setRegionType INCLUSIVE
set reset_margin [ord::microns_to_dbu 8.0]
odb::dbBox_create $reset_region [ord::microns_to_dbu $core_margin] \
  [expr {max([ord::microns_to_dbu $core_margin], [tcl::mathfunc::min {*}$reset_pins] - $reset_margin)}] \
  [ord::microns_to_dbu [expr {$top_region_width - $partition_halo}]] \
  [expr {[tcl::mathfunc::max {*}$reset_pins] + $reset_margin}]
foreach inst [$block getInsts] {
  if {[string match u_reset_sync.* [$inst getName]]} {
    $reset_region addInst $inst
  }
}
