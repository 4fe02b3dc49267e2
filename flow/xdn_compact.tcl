# Layout settings of the compact derivative, xdn_compact
# Read after flow/settings.tcl when FLOW_CONFIG is xdn_compact. Only what differs from xdn is set here.

# Frozen outline
# 12% below the outline of xdn, at the same margins and 1.5:1. The core is 4,492 sites by 379 rows,
# 2,156.16 x 1,432.62 um, and holds the netlist at 64.1% starting utilization (scan-flop areas and
# macros), which the floorplan check holds to half a point.
set die_width 2175.36
set die_height 1447.74
set core_utilization 0.641

# Power grid
# The macros and halos keep their area, so the cut comes out of the cell area and the cells' local
# density rises by about a fifth. The current through each rail's Via1 to Via4 stack under a
# TopMetal1 strap rises with it, to an estimated 1.03 of its limit at 2.2 um. The straps are widened
# to 2.8 um, so each stack holds more cuts along the strap, at the same pitch and track cost per strap.
set top_strap_width 2.8

# Placement
# Each bank read bit's compare load is put behind this buffer beside the pin (flow/read_split.tcl).
set read_split_cell sg13g2_buf_2

# Timing repair
# After routing only the bank read paths, functional and memory test, lie below 0.7 ns of setup, and
# the repair left them on 1x cells. Repairing setup to 0.6 ns after the tree and on the global routes
# upsizes exactly those paths, to hold the functional read path at least at release 1.1's 0.578 ns.
set setup_margin 0.6
# The routed layout is repaired on sign-off's own parasitics (flow/eco_signoff.tcl), so the hold margin
# that stood in for the difference between the two extractions is halved before routing, and the
# routed repair aims for this much hold on sign-off's figures.
set hold_margin 0.05
set eco_hold_target 0.02
