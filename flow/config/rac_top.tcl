# Top level on the partitions' abstracts

# Partitions
set macro_lefs [list $build_dir/../rac_channel/rac_channel.lef $build_dir/../rac_sched/rac_sched.lef]
set macro_libs {}
set partition_modules {rac_channel rac_sched}
set partition_order {u_channel0 u_channel1 u_sched u_channel2 u_channel3}
set partition_mirrored {u_channel2 u_channel3}

# Floorplan
set die_width 882.09
set die_height 147.42
set top_region_width 25.0
set corridor_height 36.0
set channel_gap 11.9
set partition_halo 1.0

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
}
set grid_upper_pitch 10.8
set grid_upper_width 1.6
# One bump pair in each square of the strip's height, six in all
set bump_pitch $die_height
set bump_spacing 10.0
set bump_length 10.0

# Scan: every flop in a synchronizer wrapper stays out of the chains
set scan_chains {clk {40 41} fabric_clk {42 43}}
set scan_exclude {*.u_sync_*.* u_reset_sync.*}

# Placement
set place_density 0.50
