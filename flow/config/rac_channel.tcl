# Channel partition, four copies at the top

# Macros
set macro_lefs [list $platform/lef/fakeram_256x64.lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x64.lib]

# Floorplan
set die_width 179.604
set die_height 110.16
set utilization_target 58

# SRAM block
set sram_master fakeram_256x64
set sram_name_pattern {g_bank\\?\[(\d+)\\?\].*g_slice\\?\[(\d+)\\?\]}
set sram_alley 5.0
set sram_row_gap 4.0
set sram_halo 1.0
# Supply vias onto the SRAM bars keep this far from the pin edge
set sram_pin_keep_out 0.2

# Pins
set pins_north {client_data client_valid client_credit client_credit_init}
set pins_east {req_valid req_sof ret_valid ret_data}
set pins_east_span {0.40 0.98}
set layers_horizontal {M4 M6}
# Only M5 north and south: with M3 pins too, no position of a mirrored copy
# puts both layers on the top's tracks.
set layers_vertical {M5}

# Grid and routing
set grid_style partition
set routing_layers {M2 M6}
set grid_pin_layer M6

# Scan
set scan_chains {clk {0 1 2 3 4 5 6 7}}

# Placement
set place_density 0.68

# Clock tree: about 276 ps at SS once routed, for a budget of 280
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx12_ASAP7_75t_R}
# Clusters of about 20 flops gave the tree of the 58% outline a seventh
# level and about 316 ps of insertion at SS
set clock_tree_options {-sink_clustering_size 40}
