# Layout settings of xdn

# Floorplan
set coef_master RM_IHPSG13_1P_512x64_c2_bm_bist
set line_buffer_master RM_IHPSG13_2P_256x32_c2_bm_bist
set core_utilization 0.56
set core_aspect 1.5
set core_margin_x 9.6
set core_margin_y 7.56

# Frozen outline
# The die was sized at RTL freeze for 56% starting utilization at 1.5:1 with 32 curve entries, and
# it stays fixed. The floorplan reports the netlist's utilization inside it.
set die_width 2316.48
set die_height 1546.02
set spine_width 100.0
set macro_halo 10.0
set curve_entries 32

# Channel contents
# These instances hold the curve, noise estimator, blend, bank muxes, read paths, write gather and
# the level-2 and level-3 lifting of both engines. The channel between the two bank rows is made
# tall enough to hold their cells, flops at scan area, at the density of the whole free core:
#   channel height = channel cell area / (core width x free density) + 2 x macro halo
set channel_units {
    u_blend/* u_gain_curve/* u_noise_est/* u_coef_mem/*
    u_dwt_fwd/u_level2* u_dwt_fwd/u_level3*
    u_dwt_inv/u_*_l2/* u_dwt_inv/u_*_l3/*
}

# Pins
set west_pins {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready}
set east_pins {m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready}
set south_pins {clk rst_n scan_en test_mode scan_in[*] scan_out[*] mbist_run mbist_done mbist_fail[*]}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Power grid
set rail_width 0.44
set core_strap_width 1.6
set core_strap_pitch 75.6
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set macro_strap_width 1.6
set macro_strap_pitch 40.0

# Wire estimates
# Values per corner that replace the platform's in the placement estimate, in kohm and pF per um.
# The signal value prices signal nets and the tree's nets at the registers. Metal2 to Metal5 price
# the upper tree's nets, and the router's estimate of all nets.
set wire_rc {}

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stop at 8 sinks. Weak cells
# and buffers every 151 um made the tree 36 to 44 levels deep, with 3.4 ns of insertion delay.
set cts_cluster_size 8
set cts_buffer_distance 250
set cts_max_skew 0.15
set cts_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set memory_clock_pins {A_CLK B_CLK}
# Each memory's test clock pin shares its functional pin's leaf net, since the Liberty times the read
# data from the functional pin alone.
set memory_test_clock_pins {A_CLK A_BIST_CLK B_CLK B_BIST_CLK}
set memory_clock_buffer sg13g2_buf_4
# The memories are clocked this much ahead of the mean register arrival at the slow corner. Their
# inputs ask up to 0.97 ns of hold and have about 5 ns of setup to spare, and their read paths to
# the capture registers are the tightest in the block, so an early memory clock helps both.
set memory_clock_lead 0.5

# Timing repair
set setup_margin 0.05
set hold_margin 0.1

# Routed repair
# Sign-off extracts the fast corner with minimum RC, a little faster than the flow's single
# extraction, so the routed layout is repaired where hold has less than this left.
set routed_hold_floor 0.05

# Routing
# Metal2 and Metal3 are cut hardest because they carry the pin access and the crowded spine.
set signal_layers Metal2-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Detailed routing starts only from a global route without overflow and with setup and hold
# within this much of closure.
set route_start_slack -0.1

# Scan
set scan_chains 8
set scan_excluded {u_reset_sync/stage1_q* u_reset_sync/stage2_q* u_test_reset_sync/stage1_q* u_test_reset_sync/stage2_q*}
set scan_cells {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Placement
# Cells are spread evenly, so the channel, sized at the free core's density, keeps the bands' density.
set place_density uniform
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdfbbp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
