# Top grid: rails and M5/M6 straps where the top's own cells stand, M8 and M9
# over everything, fed from bumps on M9

# The M8 straps lie over the partitions' M6 straps of the same net, so they
# take their phase from the lowest ground strap of one partition. Every
# partition has the same grid and south edge, and mirroring about the y axis
# leaves these heights alone.
set partition [$block findInst [lindex $partition_order 0]]
set ground_y ""
foreach iterm [$partition getITerms] {
  if {[[$iterm getMTerm] getName] ne "VSS"} {
    continue
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      set center [expr {[[$partition getBBox] yMin] + ([$box yMin] + [$box yMax]) / 2}]
      if {$ground_y eq "" || $center < $ground_y} {
        set ground_y $center
      }
    }
  }
}
if {$ground_y eq ""} {
  error "no M6 ground strap on [$partition getName]"
}
set core_y [[$block getCoreArea] yMin]
set phase [ord::dbu_to_microns [expr {$ground_y - $core_y}]]

define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign [dict get $grid_straps M5] offset pitch width spacing
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign [dict get $grid_straps M6] offset pitch width spacing
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch \
  -offset [expr {fmod($phase, $pitch)}]

# Ground on M8 over a ground M6 strap, power one M6 pitch later over a power one
set power_step [expr {$pitch + $width + $spacing}]
foreach {net shift} [list VSS 0 VDD $power_step] {
  add_pdn_stripe -grid core -layer M8 -nets $net -width $grid_upper_width -pitch $grid_upper_pitch \
    -offset [expr {fmod($phase + $shift, $grid_upper_pitch)}]
}
add_pdn_stripe -grid core -layer M9 -width $grid_upper_width -pitch $grid_upper_pitch \
  -spacing [expr {$grid_upper_pitch / 2 - $grid_upper_width}] -offset 2.0

# M6 reaches M8 only through short M7 straps at their crossings. Vias
# straight from M6 to M8, where the two run side by side, leave an M7 bar
# along every strap, and those bars closed M7 to the clock's way south
# across the scheduler.
lassign [dict get $grid_straps M7] offset pitch width spacing
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset

# Via rows on V6 and V7 at 78 nm and on V8 at 114 nm keep the cut spacing
# that the rule deck wants. The default arrays are denser.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions join on their M6 pins
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells [lsort -unique [lmap name $partition_order {[[$block findInst $name] getMaster] getName}]] \
  -halo [lrepeat 4 $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
pdngen

# Bumps in a checkerboard over the whole die. Each bump is one pin on every
# M9 strap of its net under its pad, cut to the strap's own length, and these
# pins are the grid's only supply. The sources for the sign-off's drop
# analysis are points on those straps at the centre and both ends of the pin.
set scale [$block getDbUnitsPerMicron]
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
set die [$block getDieArea]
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
