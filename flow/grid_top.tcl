# Top grid: rails and M5/M6 straps where the top's own cells stand, M7 over
# each partition and sparser elsewhere, M8 and M9 over everything, fed from
# bumps on M9. Every position comes from the core, the partitions and the
# bump sites; the settings give only pitches, widths and spacings.
#
# The partitions draw about 114 mA a channel through their M6 pin straps.
# The sign-off's drop analysis joins all pin straps of a partition in one
# node at the middle of the straps, so the whole current enters the grid at
# the pins' centre line (the partition's middle, mirrored or not), and the
# grid is laid out from that line: an M7 pair on it, M8 straps right over
# the pins and M9 straps spread evenly under every bump pad.

set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Sets of straps that lie whole within [low, high]: a set's first strap has
# its centre at low + offset + k pitch and the set reaches extent beyond
# that strap's near edge. Returns the offset of the first whole set from low
# and the number of sets, so that no strap is clipped by the core's edge.
# pdngen wants offset + extent of the last set within the span, half a strap
# more than the strap's own far edge.
proc whole_sets {low high offset pitch width extent} {
  set first [expr {int(ceil(($width / 2.0 - $offset) / $pitch - 1e-9))}]
  set last [expr {int(floor(($high - $low - $extent - $offset) / $pitch + 1e-9))}]
  return [list [expr {$offset + $first * $pitch}] [expr {$last - $first + 1}]]
}

# A narrow pair in each stretch of the core between the partitions' halos
# and the core's edges that holds no whole pair of the regular straps: rows
# there (the sliver east of the last partition holds only end caps) would
# otherwise be joined by pdngen's own straps of the least width, whose vias
# the rule deck rejects (V7.M7.EN.1).
proc narrow_pairs {layer offset pitch width spacing narrow keep} {
  global core_x0 core_x1 free_spans
  foreach span $free_spans {
    lassign $span low high
    set whole 0
    for {set centre [expr {$core_x0 + $offset}]} {$centre < $high} {set centre [expr {$centre + $pitch}]} {
      if {$centre - $width / 2 >= $low && $centre + 1.5 * $width + $spacing <= $high} {
        set whole 1
      }
    }
    if {$whole} {
      continue
    }
    set least [expr {$low + $keep + $narrow / 2}]
    set most [expr {$high - 1.5 * $narrow - $spacing}]
    if {$least > $most} {
      error "no room for an $layer pair between $low and $high um"
    }
    set centre [expr {round(($least + $most) / 2 * 1000) / 1000.0}]
    # pdngen would keep half a strap more from the core's edge than the
    # rules need: the pair lies within the core all the same
    add_pdn_stripe -grid core -layer $layer -width $narrow -spacing $spacing -pitch $pitch \
      -offset [expr {$centre - $core_x0}] -number_of_straps 1 -allow_out_of_core
  }
}

# Centres (um) of a partition's pin straps of one net on one layer, and the
# span of the straps in x
proc pin_straps {inst net_name layer} {
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    error "[$inst getName] is turned ([$inst getOrient]); its pin straps would not run east-west"
  }
  set ys {}
  set xs {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] ne $net_name} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $layer} {
          continue
        }
        if {$flipped} {
          lappend ys [expr {[$box yMax] - ([$shape yMin] + [$shape yMax]) / 2.0}]
        } else {
          lappend ys [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2.0}]
        }
        if {$mirrored} {
          lappend xs [expr {[$box xMax] - [$shape xMax]}] [expr {[$box xMax] - [$shape xMin]}]
        } else {
          lappend xs [expr {[$box xMin] + [$shape xMin]}] [expr {[$box xMin] + [$shape xMax]}]
        }
      }
    }
  }
  if {$ys eq ""} {
    error "no $layer pin strap of $net_name on [$inst getName]"
  }
  return [list [lmap y [lsort -real $ys] {ord::dbu_to_microns [expr {round($y)}]}] \
    [ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] [ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]]]
}

# Partitions: their pin straps, which every partition has at the same
# heights, and the band of rows between their tops and the core's north edge
set partitions {}
set band_y0 $core_y0
foreach name $partition_order {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no partition $name"
  }
  lassign [pin_straps $inst VSS M6] ground_ys pin_x0 pin_x1
  lassign [pin_straps $inst VDD M6] power_ys
  if {[info exists first_ground_ys] && ($ground_ys ne $first_ground_ys || $power_ys ne $first_power_ys)} {
    error "the M6 pin straps of $name lie at other heights than those of [lindex $partition_order 0]"
  }
  set first_ground_ys $ground_ys
  set first_power_ys $power_ys
  lappend partitions [list $inst $pin_x0 $pin_x1]
  set band_y0 [expr {max($band_y0, [ord::dbu_to_microns [[$inst getBBox] yMax]] + $partition_halo)}]
}
set free_spans {}
set x $core_x0
foreach partition [lsort -real -index 1 $partitions] {
  set box [[lindex $partition 0] getBBox]
  lappend free_spans [list $x [expr {[ord::dbu_to_microns [$box xMin]] - $partition_halo}]]
  set x [expr {[ord::dbu_to_microns [$box xMax]] + $partition_halo}]
}
lappend free_spans [list $x $core_x1]
set pin_pitch [expr {[lindex $ground_ys 1] - [lindex $ground_ys 0]}]
# Rows of the band: those wholly above the partitions' halos
set band_rows 0
foreach row [$block getRows] {
  if {[ord::dbu_to_microns [[$row getBBox] yMin]] >= $band_y0 - 1e-6} {
    incr band_rows
  }
}
# From a power strap up to the next ground strap
set power_to_ground [expr {fmod([lindex $ground_ys 0] - [lindex $power_ys 0] + 2 * $pin_pitch, $pin_pitch)}]

# The floorplan's routing obstructions above the partitions (M2, M4 and M6,
# up to the die's edge) now cover the band, where pdngen would leave out the
# rails and straps. They are lifted while the grid is built and put back.
set lifted {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[ord::dbu_to_microns [$box yMax]] > $band_y0 && [ord::dbu_to_microns [$box yMin]] < $core_y1} {
    lappend lifted [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}

define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 where the top's cells stand
lassign [dict get $grid_straps M5] offset pitch width spacing
lassign [whole_sets $core_x0 $core_x1 $offset $pitch $width [expr {2 * $width + $spacing}]] offset count
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset \
  -number_of_straps $count
narrow_pairs M5 $offset $pitch $width $spacing $width 0.072

# M6 at the same pitch, with one pair in the middle of the band of rows
# above the partitions, if there is one
lassign [dict get $grid_straps M6] offset pitch width spacing
if {$band_rows} {
  set band_middle [expr {($band_y0 + $core_y1) / 2}]
  if {$core_y1 - $band_y0 < 2 * $width + $spacing} {
    error "the band above the partitions ([format %.3f $band_y0] to $core_y1 um) has no room for an M6 pair"
  }
  set offset [expr {fmod($band_middle - ($width + $spacing) / 2 - $core_y0, $pitch)}]
}
lassign [whole_sets $core_y0 $core_y1 $offset $pitch $width [expr {2 * $width + $spacing}]] offset count
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset \
  -number_of_straps $count

# M7 outside the partitions: the corridor, the top region, the gaps and the
# band. The clock pin's wire runs south on M7 across the scheduler, so no
# strap may come near its x.
set clock_pin [[lindex [[$block findBTerm $pins_north_clock] getBPins] 0] getBBox]
set clock_x [ord::dbu_to_microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
lassign [dict get $grid_straps M7] offset pitch width spacing
lassign [whole_sets $core_x0 $core_x1 $offset $pitch $width [expr {2 * $width + $spacing}]] offset count
for {set index 0} {$index < $count} {incr index} {
  set west [expr {$core_x0 + $offset + $index * $pitch - $width / 2}]
  if {$clock_x > $west - $grid_clock_gap && $clock_x < $west + 2 * $width + $spacing + $grid_clock_gap} {
    error "the core's M7 pair at $west um comes within $grid_clock_gap um of the clock pin's wire at $clock_x um"
  }
}
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset \
  -number_of_straps $count
narrow_pairs M7 $offset $pitch $width 0.072 $grid_narrow_m7 0.072

# M8: pairs at two pin pitches, each strap right over a pin strap of its net
# (power over one, ground over the next one up), so that a pin reaches M8
# through a stack of vias with no M7 between. Every M8 strap needs 1 um to
# the next (M8.S.8), which bounds the width.
if {$grid_m8_width > $power_to_ground - 1.0} {
  error "M8 straps of $grid_m8_width um over the pin straps leave less than 1 um between them"
}
set pitch [expr {2 * $pin_pitch}]
set offset [expr {fmod([lindex $power_ys 1] - $core_y0, $pitch)}]
set spacing [expr {$power_to_ground - $grid_m8_width}]
lassign [whole_sets $core_y0 $core_y1 $offset $pitch $grid_m8_width [expr {$power_to_ground + $grid_m8_width}]] \
  offset count
add_pdn_stripe -grid core -layer M8 -starts_with POWER -width $grid_m8_width -spacing $spacing -pitch $pitch \
  -offset $offset -number_of_straps $count

# The band's rows: their M6 pair joins M7 only, so a narrow M8 pair between
# the last M8 strap below the band and the core's edge takes the band's M7
# to M9 (pdngen keeps half a strap's width clear of the edge).
set top_m8 [expr {$core_y0 + $offset + ($count - 1) * $pitch + $power_to_ground + $grid_m8_width / 2}]
set room [expr {$core_y1 - $top_m8 - 1.0}]
set band_m8_width [expr {floor(($room - 1.0) / 2.5 / 0.004) * 0.004}]
if {$band_rows && $band_m8_width < 0.12} {
  error "no room for an M8 pair above the band ($room um above the last M8 strap)"
}
if {$band_rows} {
  add_pdn_stripe -grid core -layer M8 -starts_with POWER -width $band_m8_width -spacing 1.0 -pitch $pitch \
    -offset [expr {$top_m8 + 1.0 + $band_m8_width / 2 - $core_y0}] -number_of_straps 1
}

# M9: straps of each net at a fifth (grid_m9_per_bump) of the bumps' column
# pitch, a quarter pitch off each bump column, so that every 16 um pad has
# three straps of its net under it
set die [$block getDieArea]
set column_pitch [expr {[ord::dbu_to_microns [$die dx]] / $bump_columns}]
set pitch [expr {$column_pitch / $grid_m9_per_bump}]
set spacing [expr {$pitch / 2 - $grid_m9_width}]
if {$spacing < 1.0} {
  error "M9 straps of $grid_m9_width um at a pitch of $pitch um leave less than 1 um between them"
}
set first_column [expr {[ord::dbu_to_microns [$die xMin]] + $column_pitch / 2}]
set offset [expr {fmod($first_column + $pitch / 4 - $core_x0, $pitch)}]
lassign [whole_sets $core_x0 $core_x1 $offset $pitch $grid_m9_width [expr {2 * $grid_m9_width + $spacing}]] \
  offset count
add_pdn_stripe -grid core -layer M9 -starts_with POWER -width $grid_m9_width -spacing $spacing -pitch $pitch \
  -offset $offset -number_of_straps $count

# Via rows on V6 and V7 at 78 nm and on V8 at 114 nm keep the cut spacing
# that the rule deck wants. The default arrays are denser.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# M7 over each partition: pairs at grid_partition_m7's pitch, one pair
# astride the pins' centre line, over the span of the pin straps, with vias
# at every crossing of a pin strap of the same net. Over the scheduler the
# pairs near the clock pin's wire are left out.
lassign $grid_partition_m7 pitch width spacing
set half_pair [expr {$width + $spacing / 2}]
foreach partition $partitions {
  lassign $partition inst pin_x0 pin_x1
  set name [$inst getName]
  set inst_x0 [ord::dbu_to_microns [[$inst getBBox] xMin]]
  set middle [expr {($pin_x0 + $pin_x1) / 2}]
  set first [expr {-int(floor(($middle - $half_pair - $pin_x0) / $pitch))}]
  set last [expr {int(floor(($pin_x1 - $middle - $half_pair) / $pitch))}]
  set runs {}
  set run {}
  for {set index $first} {$index <= $last} {incr index} {
    set centre [expr {$middle + $index * $pitch}]
    if {abs($centre - $clock_x) < $half_pair + $grid_clock_gap} {
      if {$run ne ""} {
        lappend runs $run
      }
      set run {}
      continue
    }
    lappend run $centre
  }
  if {$run ne ""} {
    lappend runs $run
  }
  define_pdn_grid -name partition_$name -voltage_domains CORE -macro -instances "^[string map {[ \\[ ] \\]} $name]\$" \
    -halo [lrepeat 4 $partition_halo] -starts_with GROUND
  foreach run $runs {
    add_pdn_stripe -grid partition_$name -layer M7 -width $width -spacing $spacing -pitch $pitch \
      -offset [expr {[lindex $run 0] - $spacing / 2 - $width / 2 - $inst_x0}] -number_of_straps [llength $run]
  }
  add_pdn_connect -grid partition_$name -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid partition_$name -layers {M7 M8} -cut_pitch {0.078 0.078}
}
pdngen

foreach obstruction $lifted {
  odb::dbObstruction_create $block {*}$obstruction
}

# Bumps in a checkerboard over the whole die. Each bump is one pin on every
# M9 strap of its net under its pad, cut to the strap's own length, and these
# pins are the grid's only supply. The sources for the sign-off's drop
# analysis are points on those straps at the centre and both ends of the pin.
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net_name [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}

foreach net_name {VDD VSS} {
  set bterm [odb::dbBTerm_create [$block findNet $net_name] $net_name]
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  dict set bterms $net_name $bterm
  dict set sources $net_name {}
}

set m9 [[ord::get_db_tech] findLayer M9]
set half_pad [expr {round($bump_pad / 2 * $scale)}]
set bump_file [open $build_dir/bumps.txt w]
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {round([$die xMin] + ($column + 0.5) * [$die dx] / $bump_columns)}]
    set y [expr {round([$die yMin] + ($row + 0.5) * [$die dy] / $bump_rows)}]
    set count 0
    foreach strap [lsort -unique [dict get $straps $net_name]] {
      lassign $strap x_min x_max y_min y_max
      set middle [expr {($x_min + $x_max) / 2}]
      if {abs($middle - $x) > $half_pad || $y < $y_min || $y > $y_max} {
        continue
      }
      set low [expr {max($y - $half_pad, $y_min)}]
      set high [expr {min($y + $half_pad, $y_max)}]
      set bpin [odb::dbBPin_create [dict get $bterms $net_name]]
      odb::dbBox_create $bpin $m9 $x_min $low $x_max $high
      $bpin setPlacementStatus FIRM
      foreach point_y [list $low $y $high] {
        dict lappend sources $net_name [format {["M9", %.3f, %.3f]} \
          [ord::dbu_to_microns $middle] [ord::dbu_to_microns $point_y]]
      }
      incr count
    }
    if {!$count} {
      error "bump at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] meets no $net_name strap"
    }
    puts $bump_file [format "%s %.3f %.3f %d" $net_name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $count]
  }
}
close $bump_file

# The same sources as lines for the sign-off configuration
set toml_file [open $build_dir/bumps.toml w]
puts $toml_file "# Generated by flow/grid_top.tcl: power sources at the bumps of rac_top"
puts $toml_file {[power]}
foreach net_name {VDD VSS} {
  puts $toml_file "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $toml_file
