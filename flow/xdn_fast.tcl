# Layout settings of the 130 MHz grade, xdn_fast
# Read after flow/settings.tcl when FLOW_CONFIG is xdn_fast. Only what differs from xdn is set here.

# Frozen outline
# The die, pins and strap centre lines are those of xdn, so the grade's added registers raise the
# starting utilization inside the same core. The grade's first synthesis of its full RTL placed
# 1,254,872 um2 of cells at scan-flop area beside the macros' 792,943 um2 in the 3,516,906 um2 core,
# 58.2%, which the floorplan check holds to half a point.
set core_utilization 0.582

# Pins
# The pins keep the places of xdn as released in 1.1, so the grade's abstract is a drop-in.
set pin_placement xdn_pins.tcl

# Power grid
# The current grows with the frequency and the added cells, so the TopMetal1 straps are widened to
# 2.8 um on the centre lines of xdn, as in xdn_compact.
set top_strap_width 2.8

# Clock tree
# The memory test's compare from a bank's read pins into its sticky flops missed by 0.024 ns on
# sign-off's parasitics with the memories 0.5 ns early. Paths into the memories keep about 4 ns of
# setup at 7.692 ns, so the memories are clocked 0.8 ns ahead of the mean register arrival.
set memory_clock_lead 0.8
# Once the tree is built, rst_n's bound of one period in shift missed by 0.434 ns through the reset
# nets' chains of buffers, which placement had built against the bound from a zero input delay. The
# placement times the bound from the tree's mean register arrival of about 2.2 ns instead.
set reset_bound_lead 2.4

# Placement
# The bank read data's capture registers, scan flops of about 18 um each, fill two rows under a
# bank's 64 read pins (flow/capture_rows.tcl).
set capture_row_count 2

# Timing repair
# The routed layout is repaired on sign-off's own parasitics (flow/eco_signoff.tcl), as in
# xdn_compact, so the hold margin before routing is halved and the routed repair aims for this much
# hold on sign-off's figures.
set hold_margin 0.05
set eco_hold_target 0.02
