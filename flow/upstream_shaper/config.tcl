# design
set top upstream_shaper
set core_clock clk_core
set core_period 8.51

# synthesis
set keep_modules {config_decoder frame_timer group_shaper port_link}
set flop_cell sg13g2_dfrbpq_1
set partition_master port_scheduler
set synth_blackboxes [list $partition_master]

# partition views
# written by flow/abstract.tcl from the partition's own database, Liberty only once it is placed
set partition_views [file join $::env(BUILD) views]
set block_lefs [list $partition_views/$partition_master.lef]
set block_libs [dict create slow $partition_views/${partition_master}_slow.lib fast $partition_views/${partition_master}_fast.lib]

# memories
set group_memory_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_masters [list $group_memory_master]

# floorplan
# outline held at the one declared at RTL freeze; empty would follow the partition's height
set die_size {6894.72 1149.12}
set aspect_ratio 6
set west_margin 60.0
set partition_channel 39.84
# the south gap holds four rows of framer port buffers under the partition pins
set partition_south_gap 30.24
set north_channel 120.96
set centre_minimum 1500.0
set height_step 15.12
set site_pitch 0.48
set row_height 3.78
set group_memory_gap 40.32
set macro_halo 20.16
# rows end 2.4 um short of a block, so that a cell's n-well keeps the kit's 1.8 um from a memory's
set block_halo_x 2.40
set block_halo_y 1.00

# pins
set west_pins {clk_core clk_pon rst_core_n rst_pon_n test_mode scan_en scan_in* scan_out*}
set north_pins {cfg_*}
set north_pin_span 480.0
set centre_south_pins {pon_frame_sync}
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal4

# power grid
set reserved_pitch 1.68
set rail_width 0.44
set tie_layer Metal2
set tie_width 0.84
set tie_spacing 0.60
set tie_pitch 30.24
set strap_width 0.90
set strap_pitch 30.24
set strap_net_distance 4
set memory_strap_pitch 6.72
set top_metal1_width 2.20
set top_metal1_pitch 75.60
set top_metal2_width 3.00
set top_metal2_pitch 60.48
# first TopMetal2 centre, clear of the ends of the partitions' TopMetal1 pins
set top_metal2_first 37.80

# placement
set place_density 0.55
set timing_driven 1
set place_repair_timing 1

# scan
# the top's own flops of each clock head the chains, numbered from scan_in[0]
# in this order, and the partitions' matching chains follow
set scan_chains {clk_core 4 clk_pon 1}
set partition_build build/$partition_master
set lockup_latch sg13g2_dllrq_1

# clock tree
# each trunk runs east along the north channel from its west pin to the root
# over the centre region, a buffer every trunk_step um
set trunk_master sg13g2_buf_8
set trunk_step 400.0
set trunk_offsets {clk_core 40.0 clk_pon 80.0}
set hold_margin 0.1
# a register near its driver on a long mid-level net gets a buffer of its
# own, and far and near registers are buffered in clusters of at most
# 125 um. one buffer at the middle of a whole side had served two registers
# 814 um apart at 186 ps of clock pin slew at the typical corner (limit 150),
# and 1 mm apart at 229 ps in the derivative, where a register on a branch
# net whose loads spanned 1.3 mm had 192 ps
set register_net_span 600.0
set register_cluster_span 125.0

# routing
# the links between the centre and the partitions' notches run a millimetre
# and more, and some are routed longer than the placement estimate reads
set route_repair_design 1

# finish
# the slew ECO also takes cell outputs over 0.85 of their own Liberty
# capacitance limit, since sign-off's slow extraction reads 12% more. each
# lockup latch drives the run to the next partition, and one read 341 fF
# against its 300 fF, a derivative repeater 305.9 fF, and a register that
# the flow read under nine tenths of its limit 303.3 fF. the database
# is then extracted again and hold repaired once more, since the derivative's
# 83 buffers after the hold ECO had left hold at -0.288 ns. the share is
# 0.75, since the routes that the slew buffers move can load a listed-clean
# net further: the 128-bin top of d2884e4 read its lockup latch
# scan_lockup_3_u_port3 at 250 fF when the list was taken (under 0.85 of
# 300 fF), 281 fF after the slew buffers' routes, and sign-off read 317 fF.
# 0.75 lists it at 225 fF, which those two rises keep under 300
set eco_capacitance 0.75
set eco_slew_hold 1

# the top's cells fill a twentieth of its rows, and its framer links run
# sideways only in the 30 um gap under the partitions, which the partition's
# heavier adjustments would halve
set routing_layer_adjustments {Metal2 0.3 Metal3 0.15 Metal4 0.1 Metal5 0.1}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
