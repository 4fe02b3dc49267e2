# Layout settings of the 130 MHz grade with spare cells, xdn_fast_spares
# Read after flow/settings.tcl when FLOW_CONFIG is xdn_fast_spares or xdn_fast_eco1. The grade's own
# settings come first, and only the spare cells are added here.
source [file join [file dirname [info script]] xdn_fast.tcl]

# Spare cells
# Islands lie on a grid of about 300 by 250 um. Each holds the cell types that a small change is most
# often mapped onto, and two more islands of flops sit beside the stabilizer's last stage and beside the
# tile controller and the trailer. Every spare input is tied low, each tie cell taking at most
# spare_tie_loads inputs, since the library's fanout limit of 8 holds on tie cells too.
set spare_pitch {300 250}
set spare_island_cells {
    sg13g2_sdfrbp_1 4
    sg13g2_nand2_1 2
    sg13g2_nor2_1 2
    sg13g2_inv_1 2
    sg13g2_and2_1 1
    sg13g2_or2_1 1
    sg13g2_mux2_1 1
    sg13g2_xor2_1 1
    sg13g2_xnor2_1 1
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_buf_2 1
    sg13g2_dlygate4sd3_1 1
}
set spare_flop_island_cells {
    sg13g2_sdfrbp_1 8
    sg13g2_buf_2 2
}
set spare_flop_islands {
    stab {u_stabilizer/stab_s7_*}
    tile {u_tile_ctrl/* u_axis_out/m_axis_t*}
}
set spare_tie_cell sg13g2_tielo
set spare_tie_loads 8
set spare_island_rows 3
# A standard cell should lie within this many um of a grid island, which the floorplan check reports
set spare_reach 250

# Routed repair
# The spares moved the placement enough that one stabilizer stage's worst path gained 0.45 ns and the
# arithmetic stages' worst slacks spread over 1.031 ns on sign-off's parasitics, against the limit of
# 1.0 ns. The routed repair brings every stage endpoint to within this much of the best stage, with the
# clock's setup uncertainty of constraints/func.sdc as the base of the extra uncertainty it uses.
set stage_spread_target 0.9
set clock_setup_uncertainty 0.26
