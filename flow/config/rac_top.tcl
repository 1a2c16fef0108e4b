# Top level on the partitions' abstracts

# Partitions
set macro_lefs [list $build_dir/../rac_channel/rac_channel.lef $build_dir/../rac_sched/rac_sched.lef]
set macro_libs {}
set partition_modules {rac_channel rac_sched}
set partition_order {u_channel0 u_channel1 u_sched u_channel2 u_channel3}
set partition_mirrored {u_channel2 u_channel3}

# Floorplan
set die_width 886.896
set die_height 148.50
set top_region_width 25.0
set corridor_height 36.0
set channel_gap 11.9
set partition_halo 1.0
set layers_across {M2 M4 M6}

# Pins
set pins_north {client*}
set pins_north_clock clk
set pins_south_middle {line_data line_valid}
set layers_horizontal {M4 M6}
set layers_vertical {M5 M7}

# Grid and routing: M8 and M9 carry power only
set grid_style top
set routing_layers {M2 M7}
set grid_straps {
  M5 {0.300 5.4 0.120 0.072}
  M6 {0.513 5.4 0.288 0.096}
  M7 {2.0 10.8 0.544 0.5}
}
set grid_upper_pitch 10.8
set grid_upper_width 1.6
# Bumps in a checkerboard of 30 columns and 5 rows, VDD where the column
# and row numbers add up to an even number: 75 for each net, sites at
# x = 29.563 (i + 0.5) and y = 29.7 (j + 0.5) um. Each pad is 16 um
# square and feeds the M9 straps of its net that pass under it.
set bump_columns 30
set bump_rows 5
set bump_pad 16.0

# Scan: every flop in a synchronizer wrapper stays out of the chains
set scan_chains {clk {40 41} fabric_clk {42 43}}
set scan_exclude {*.u_sync_*.* u_reset_sync.*}

# Placement
set place_density 0.50

# Clock trunk along the corridor, just below the partitions' clock pins.
# Clock nets keep to M5 to M7, clear of the signals that crowd M2 to M4 in
# the corridor, and are estimated on M6 until they are routed.
set clock_routing_layers {M5 M7}
set clock_wire_layer M6
set trunk_y 33.0
set trunk_step 130.0
set trunk_buffer BUFx16f_ASAP7_75t_R
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_buffers {BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set top_extra_length -100.0

# Balancing delay cells in front of early partition pins and taps. A cell
# with its wire takes about 29 ps at SS on the routed top; a step of 23 ps
# moved branches that lay 12 ps from the common time by 29 ps the other way.
set balance_buffer BUFx2_ASAP7_75t_R
set balance_step 29.0
set balance_rounds 10
