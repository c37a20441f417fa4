# design
set top port_scheduler
set core_clock clk_core
set core_period 8.51

# synthesis
set flop_cell sg13g2_dfrbpq_1

# memories
set macro_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
}

# floorplan
set target_utilization 0.48
set aspect_ratio 1.2
set height_step 15.12
set macro_halo 20.0
# outline held at the one declared at RTL freeze, so that a new synthesis
# cannot move it. empty would fit the outline to the latest synthesis
set die_size {1197.12 997.92}

# scan
# chains for each clock, numbered from scan_in[0] in this order
set scan_chains {clk_core 4 clk_pon 1}

# placement
set place_density 0.62
set timing_driven 1
set place_repair_timing 1

# clock tree
set hold_margin 0.1

# routing
set route_repair_design 1
set routing_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# finish
# cells on paths within 0.7 ns of zero on the flow's extraction are sized
# after routing, since sign-off's slow extraction reads paths of weak cells
# under heavy loads up to 0.6 ns slower: +0.58 ns against -0.009 ns from
# phase[0] at 128 bins, and +0.215 ns against -0.040 ns from
# u_flow_pipeline.captured[47] to entry_size[20] at 64 bins
set eco_setup_margin 0.7
