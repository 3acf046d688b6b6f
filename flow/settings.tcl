# floorplan
set pads_per_side 22
set supplies_per_side 5
set supply_filler_width 10.0
set bond_and_seal_width 140.0
set pad_to_ring_clearance 5.0
set target_utilization 0.52
set frozen_notch {685.44 684.18}
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set track_pitch_x 0.48
set track_pitch_y 0.42

# power grid
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 5.0
set pad_strap_width 30.0
set mesh_width 6.0
set mesh_pitch 120.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set rail_stack_columns 4

# macros
set macro_halo 20.0
set macro_spacing 60.0
set lane_channel 90.0
set capture_band 80.0
set host_strip 70.0
set spare_strip 20.0

# placement
# the target density stands just above the cells' 43 % of the free area, so that the matched filter and the
# delay line spread over the centre and leave the fill room between their wires
set place_density 0.48

# spare cells
set spare_cells {inv sg13g2_inv_2 nand sg13g2_nand2_2 nor sg13g2_nor2_2 aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1 mux sg13g2_mux2_1 flop sg13g2_dfrbpq_1 clock_gate sg13g2_slgcp_1}
set spare_pitch 175.0
set spare_reach 140.0
set spare_sample 10.0
set spare_margin 10.0
set spare_tie_fanout 7

# clock trees and scan enable
set scan_enable_fanout 8
set scan_enable_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size 8
set cts_cluster_diameter 60.0
set cts_max_skew 0.15
set memory_clock_drive 8
set memory_leaf_candidates 8
set capture_delay_cell sg13g2_buf_2
set capture_balance_tolerance 0.2
set capture_delay_limit 12
set test_tap_cells {sg13g2_buf_4 sg13g2_inv_4}
set test_clock_tolerance 0.1
set hold_margin 0.1
set test_modes {shift capture}
set test_hold_margin 0.05

# routing
set route_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set antenna_margin 20
set route_setup_limit 0.2

# decap and fill
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}
set decap_share 0.05
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
