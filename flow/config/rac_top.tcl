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
set corridor_height 34.38
set channel_gap 11.9
set partition_halo 1.0
set layers_across {M6}
# Rows between the partitions and the north core edge, for the client ports'
# buffers
set port_band_rows 6
set port_band_buffer BUFx6f_ASAP7_75t_SL
set strip_walls {M2 M4}
set strip_wall_width 0.6

# Pins
set pins_north {client*}
set pins_north_clock clk
set pins_south_middle {line_data line_valid}
set layers_horizontal {M4 M6}
set layers_vertical {M5 M7}

# Grid and routing: M8 and M9 carry power only. The grid takes every
# position from the core, the partitions' pin straps and the bump sites
# (flow/grid_top.tcl); these are pitches, widths and spacings in um.
set grid_style top
set routing_layers {M2 M7}
# M5 and M6 where the top's cells stand (M6 phase: a pair in the band of
# rows above the partitions), M7 outside the partitions
set grid_straps {
  M5 {0.300 5.4 0.120 0.072}
  M6 {0.513 5.4 0.288 0.096}
  M7 {2.0 10.8 0.544 0.5}
}
# Width of an M7 pair in a stretch of rows too narrow for the straps above
set grid_narrow_m7 0.16
# M7 over each partition: pitch, width and spacing of its pairs, one pair
# astride the pins' centre line
set grid_partition_m7 {5.4 0.544 0.072}
# Least room between an M7 strap and the clock pin's wire, which runs south
# on M7 across the scheduler
set grid_clock_gap 2.0
# M8 over the partitions' pin straps, two pin pitches apart for each net
set grid_m8_width 1.3
# M9: straps of each net for each bump column pitch, and their width
set grid_m9_per_bump 5
set grid_m9_width 1.9
# Bumps in a checkerboard of 30 columns and 5 rows, VDD where the column
# and row numbers add up to an even number: 75 for each net, sites at
# x = 29.563 (i + 0.5) and y = 29.7 (j + 0.5) um. Each pad is 16 um
# square and feeds the M9 straps of its net that pass under it.
set bump_columns 30
set bump_rows 5
set bump_pad 16.0

# Scan. The flops of every synchronizer instance stay out of the chains,
# found by module in the RTL's hierarchy (synchronizers.txt beside the
# netlist).
set scan_chains {clk {40 41} fabric_clk {42 43}}

# Placement
set place_density 0.50

# Clock trunk along the corridor, in its lower third, with a run up on M7
# to each partition's clock pin. Clock nets keep to M5 to M7, clear of the
# signals that crowd M2 to M4 in the corridor, and are estimated on M6 until
# they are routed. At 31.38 um, just below the pins, the corridor's top
# third carries 40 to 50 M6 wires in every 4 um west of the scheduler, and
# the west trunk took 36 um of M4 there: the west channels' pins came 22 ps
# after the east ones at SS, the common time with them, and the east
# channels 20 ps after it on their delay cells. At 10.8 um, where M6 is
# nearly empty, the west came 20 ps earlier (the latest flop in the flow
# from 637.8 to 629.4 ps before the fine cells below).
set clock_routing_layers {M5 M7}
set clock_wire_layer M6
set trunk_y 10.8
set trunk_step 130.0
set trunk_buffer BUFx16f_ASAP7_75t_R
set branch_buffer BUFx12_ASAP7_75t_R
# Trunk and branch runs on wide wires: the second width of each layer's
# width table, with the spacing that wide wires need
set trunk_rule_width {M5 0.12 M6 0.16 M7 0.16}
set trunk_rule_spacing {M5 0.072 M6 0.072 M7 0.072}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_buffers {BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
# Each group's run goes straight from its branch buffer to its tap, and
# delay cells set the rest, so that every group has the mix of cells and
# wire of the partitions' own trees. A group that took a 160 um detour of
# wide wire instead came 50 ps later at FF than one of delay cells that was
# level with it at SS (run record "Top closure: port band, reset release
# and the clock by branch").
set top_branch_length 0.0

# Offsets from the common time at SS (run record "Top clock tree by
# branch"). Return stations come first: the hop from the channel's output
# registers into them needed about 30 ps of hold cells at FF on every bit,
# while the hop on to the scheduler had 47 ps of hold and over 100 ps of
# setup to spare. The other top groups come 15 ps early, which moves the
# top's mean arrival, from which the client inputs count, that much ahead of
# the channels: with the port buffer those inputs missed setup by up to
# 28 ps at SS, and had 20 ps or more of hold at FF. The line station stays on
# the common time, so that the line outputs keep their hold against the mean
# of every register across the hierarchy.
set clock_offsets {
  top_return0 -25.0 top_return1 -25.0 top_return2 -25.0 top_return3 -25.0
  top_u_channel0 -15.0 top_u_channel1 -15.0 top_u_sched -15.0 top_u_channel2 -15.0 top_u_channel3 -15.0
}

# Balancing delay cells in front of early partition pins and taps. A cell
# with its wire takes about 29 ps at SS on the routed top; a step of 23 ps
# moved branches that lay 12 ps from the common time by 29 ps the other way.
set balance_buffer BUFx2_ASAP7_75t_R
set balance_step 29.0
set balance_rounds 10
# The client inputs count from the top's mean arrival, and a channel clocked
# early takes that from their setup: with every partition within half a
# step of the common time, the earliest channel's inputs missed setup at SS
# by 4.2 ps in sign-off. The ECO's balance leaves no partition more than
# this many ps early. Holding every partition 12 ps after the common time
# put the latest flop at 664.6 ps in sign-off, over the 640 ps limit.
set partition_early_limit 4.0
# Fine cells for the last delay cell in front of a partition pin, with the
# delay each adds at SS in place. Swapped for the full cell in front of
# u_channel2 on the routed top, BUFx2 in LVT took its pin 11.9 ps earlier
# and in SLVT 19.1 ps earlier (4.6 and 7.2 ps at FF), with the same wires.
# In front of a tap, which loads it less, each saves about 40% less.
# A full cell where a fine one does left a channel up to 20 ps after the
# common time, and with it the latest flop.
set balance_fine_cells {BUFx2_ASAP7_75t_SL 10.0 BUFx2_ASAP7_75t_L 17.0}

# ECO on the routed top. Flat timing reads the partitions' netlists where
# the top reads their views, and in release 1.1 its hold at FF came 7 ps
# under the top's own (+3.4 against +10.7 ps), so the repair keeps these
# margins in hand. They are not derived again for the flow's new extraction.
set eco_setup_margin 25.0
set eco_hold_margin 10.0
# Inputs captured by top registers, with their budgets in the SDC (ps), and
# the gap between flat timing and the top's own: frame_sync passed the top's
# sign-off with +10.6 ps and missed flat timing by 4.9 ps on the same layout
# (run record "Flat timing at the frame_sync pin").
set flat_input_budgets {frame_sync 370}
set flat_input_margin 20.0
