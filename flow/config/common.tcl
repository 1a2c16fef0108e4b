# Settings that every level shares

# Libraries
set cell_flavors {L R SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}
set tap_master TAPCELL_ASAP7_75t_R
set site asap7sc7p5t

# Floorplan
set core_margin 1.08
set tap_distance 20

# Partition grid: offset, pitch, width and spacing of each VDD and VSS pair
set grid_straps {
  M5 {0.300 2.7 0.120 0.072}
  M6 {0.513 2.7 0.288 0.096}
}

# Scan
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_band_rows 10
set scan_buffer BUFx4f_ASAP7_75t_R
set scan_fanout 24
