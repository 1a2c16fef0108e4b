# Partition grid, M1 to M6, with its pins on the M6 straps

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6} {
  lassign [dict get $grid_straps $layer] offset pitch width spacing
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs, whose supply pins are M4 bars
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [lrepeat 4 $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# An SRAM's signal pins and its supply bars both lie on M4, 24 nm apart at
# the pin edge. Where an M5 strap crosses the bars right at that edge, the
# via's M4 landing came 33 nm from the wires on the pins, against 40 nm
# (M4.S.2, run record "DRC markers beside the SRAM pins"). Those vias go;
# each bar keeps its joins to the other straps.
set keep_out [ord::microns_to_dbu $sram_pin_keep_out]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[string match *MY* [$inst getOrient]] ? [$box xMax] : [$box xMin]}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M4" || [[$via getTopLayer] getName] ne "M5"} {
          continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {abs($x - $edge) <= $keep_out && $y >= [$box yMin] && $y <= [$box yMax]} {
          odb::dbSBox_destroy $shape
          incr removed
        }
      }
    }
  }
}
puts "supply vias removed beside SRAM pins: $removed"
