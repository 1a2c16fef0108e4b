# Scheduler partition

# Macros
set macro_lefs [list $platform/lef/fakeram7_256x32.lef]
set macro_libs [list $platform/lib/NLDM/fakeram7_256x32.lib]

# Floorplan
set die_width 93.312
set die_height 110.16
set utilization_target 56

# Calendar SRAMs
set sram_master fakeram7_256x32
set sram_alley 5.0
set sram_halo 1.0
# Supply vias onto the SRAM bars keep this far from the pin edge
set sram_pin_keep_out 0.2

# Pins. The near channels' returns meet the scheduler at the heights of the
# channels' own return pins, and the far channels' returns come up from the
# corridor below them.
set pins_west {req1_valid req1_sof ret1_valid ret1_data}
set pins_east {req2_valid req2_sof ret2_valid ret2_data}
set pins_west_far {req0_valid req0_sof ret0_valid ret0_data}
set pins_east_far {req3_valid req3_sof ret3_valid ret3_data}
set pins_near_span {0.40 0.98}
set pins_far_span {0.02 0.38}
set pins_south_middle {line_data line_valid}
set pins_line_span {0.12 0.88}
set layers_horizontal {M4 M6}
set layers_vertical {M3 M5}

# Grid and routing
set grid_style partition
set routing_layers {M2 M6}
set grid_pin_layer M6

# Scan
set scan_chains {clk {0 1 2 3 4 5 6 7}}

# Placement
set place_density 0.66

# Clock tree: about 240 ps at SS once routed, the budget
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
