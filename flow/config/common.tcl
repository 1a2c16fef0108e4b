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
set scan_trunk_buffer BUFx12f_ASAP7_75t_R
set scan_slew_margin 20

# Buffer on each input that meets logic
set port_buffer BUFx4_ASAP7_75t_R

# Clock tree and timing repair, in ps
set timing_corners {ss ff}
set clock_wire_layer M5
set clock_max_skew 50
set setup_margin 5
set hold_margin 10

# Hold repair may use the delay cells, which the dont-use list bars. They
# take half the area of plain buffers for the same repair.
set hold_delay_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}

# Fill of each flavor, since a gap takes the implant of its neighbors. The
# decap cells have M1 shapes that can break spacing to the wires when added
# after routing, so the rows get plain fillers.
set fill_cells {}
foreach flavor $cell_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# Hand-off views: the LEF abstract comes from the session of this corner
set abstract_corner ss

# ECO on the routed database: repairs in this order
set eco_actions {setup hold}
# Leakage recovery after the ECO's repairs: a cell moves to a higher
# threshold flavour only where every path through it keeps this much setup
# in the flow's own timing (ps), which covers the flow's gap to sign-off and
# to flat timing
set leakage_margin 30.0
