# Sign-off of the saturation flag ECO on the 130 MHz grade, xdn_fast_eco1
# The grade's layout with spare cells, xdn_fast_spares, with the ECO of eco/saturated_fast.patch wired into
# its spares in the metal layers. The design description, RTL, constraints and benches are the patched
# copy in build/xdn_fast_eco1, which make writes.
include = "signoff/xdn_fast.limits.toml"
design = "build/xdn_fast_eco1/designs/xdn_fast.json"
patience = 3

[files]
synth = "build/xdn_fast_eco1/synth/xdn.v"
def = "$layout_def"
gds = "build/xdn_fast_eco1/flow/final.gds"

[[mode]]
name = "func"
sdc = ["build/xdn_fast_eco1/constraints/func.sdc"]
vars = { XDN_PERIOD_NS = "7.692" }

[[mode]]
name = "shift"
sdc = ["build/xdn_fast_eco1/constraints/shift.sdc"]
vars = { XDN_PERIOD_NS = "7.692" }

# Memory views from the kit
# The flow platform has no view of the two-port memory, and its copy of the 512x64 Liberty gives the
# outputs a load limit in farads, so both memories take the kit's Liberty. The simulation models are
# the project's, which behave as the kit's and can carry one injected fault each.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["build/xdn_fast_eco1/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["build/xdn_fast_eco1/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# Memory test on memories with one injected fault
# Each run must set exactly the fail bit of the memory that carries the fault. Together the runs take
# every fault kind into both memory types and set every fail bit. The last run raises mbist_run with
# the release of rst_n on good memories, so the test must wait for its own reset synchronizer.
[[extra_bench]]
top = "xdn_memory_test_tb"
files = ["build/xdn_fast_eco1/tb/xdn_memory_test_tb.sv"]
plusargs = [
  "+fault=stuck +fault_at=u_coef_mem.u_bank0.u_macro +expect_fail=000001",
  "+fault=transition +fault_at=u_coef_mem.u_bank1.u_macro +expect_fail=000010",
  "+fault=coupling +fault_at=u_coef_mem.u_bank2.u_macro +expect_fail=000100",
  "+fault=address +fault_at=u_coef_mem.u_bank3.u_macro +expect_fail=001000",
  "+fault=stuck +fault_at=u_dwt_fwd.u_line_buffer.u_macro +expect_fail=010000",
  "+fault=transition +fault_at=u_dwt_inv.u_line_buffer.u_macro +expect_fail=100000",
  "+fault=coupling +fault_at=u_dwt_fwd.u_line_buffer.u_macro +expect_fail=010000",
  "+fault=address +fault_at=u_dwt_inv.u_line_buffer.u_macro +expect_fail=100000",
  "+raise_at_release +expect_fail=000000",
]

# Stuck-at-0 cell in an even bit of each group of four read bits of both line buffers
# The models' faults never make an even bit of a two-port memory read 0 where 1 is expected, which is the
# one case that the even half of a group's compare alone sees. The cell is bound into the memory models by
# the bench's second file, and the runs alternate between the two even bits of a group.
[[extra_bench]]
top = "xdn_memory_test_tb"
files = ["build/xdn_fast_eco1/tb/xdn_memory_test_tb.sv", "build/xdn_fast_eco1/tests/unit/stuck_zero_fault.sv"]
plusargs = [
  "+stuck_zero_fault=u_dwt_fwd.u_line_buffer.u_macro +stuck_zero_bit=0 +expect_fail=010000",
  "+stuck_zero_fault=u_dwt_fwd.u_line_buffer.u_macro +stuck_zero_bit=6 +expect_fail=010000",
  "+stuck_zero_fault=u_dwt_fwd.u_line_buffer.u_macro +stuck_zero_bit=8 +expect_fail=010000",
  "+stuck_zero_fault=u_dwt_fwd.u_line_buffer.u_macro +stuck_zero_bit=14 +expect_fail=010000",
  "+stuck_zero_fault=u_dwt_fwd.u_line_buffer.u_macro +stuck_zero_bit=16 +expect_fail=010000",
  "+stuck_zero_fault=u_dwt_fwd.u_line_buffer.u_macro +stuck_zero_bit=22 +expect_fail=010000",
  "+stuck_zero_fault=u_dwt_fwd.u_line_buffer.u_macro +stuck_zero_bit=24 +expect_fail=010000",
  "+stuck_zero_fault=u_dwt_fwd.u_line_buffer.u_macro +stuck_zero_bit=30 +expect_fail=010000",
  "+stuck_zero_fault=u_dwt_inv.u_line_buffer.u_macro +stuck_zero_bit=0 +expect_fail=100000",
  "+stuck_zero_fault=u_dwt_inv.u_line_buffer.u_macro +stuck_zero_bit=6 +expect_fail=100000",
  "+stuck_zero_fault=u_dwt_inv.u_line_buffer.u_macro +stuck_zero_bit=8 +expect_fail=100000",
  "+stuck_zero_fault=u_dwt_inv.u_line_buffer.u_macro +stuck_zero_bit=14 +expect_fail=100000",
  "+stuck_zero_fault=u_dwt_inv.u_line_buffer.u_macro +stuck_zero_bit=16 +expect_fail=100000",
  "+stuck_zero_fault=u_dwt_inv.u_line_buffer.u_macro +stuck_zero_bit=22 +expect_fail=100000",
  "+stuck_zero_fault=u_dwt_inv.u_line_buffer.u_macro +stuck_zero_bit=24 +expect_fail=100000",
  "+stuck_zero_fault=u_dwt_inv.u_line_buffer.u_macro +stuck_zero_bit=30 +expect_fail=100000",
]

# Input ready, beat by beat, of tiles sent alone and behind a tile in flight
# Every header kind is sent both ways, and the ready must fall only where the interface says. The
# grade holds the ready low for one cycle after a beat that the parser holds, as the interface
# and xdn do. After the padding of a window cut short by TLAST with no beat held it keeps the ready
# low one cycle longer than xdn, because the parser pads in that cycle and the ready must stay low
# while it pads, so this run states that figure. The run without +pad_end_cycles=1 fails at this
# grade, which is listed as a miss.
[[extra_bench]]
top = "xdn_ready_tb"
files = ["build/xdn_fast_eco1/tests/block/xdn_ready_tb.sv"]
plusargs = [
  "+hold_cycles=1 +pad_end_cycles=1",
]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and are held off in functional mode"

# Reset input
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through the two-flop synchronizer u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer so that the tester drives every reset pin directly"

# Frozen layout
# The ECO starts from the routed database of xdn_fast_spares that make gds builds. It uses spare cells
# only, so no cell is added, removed, moved or resized, the clock tree keeps its cells and sinks, and
# the base layers and every mask from Metal4 up stay as they were.
[frozen]
start = "build/xdn_fast_spares/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "a metal-only ECO on the spare cells of the base, routed on Metal1 to Metal3 with Via1 to Via3"

# Goals of the ECO, set from its plan before the first layout run
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The plan routes 54 nets again: the nets on the 29 used spares' pins and the two rewired base pins.
# The ten renamed output nets count once under each name.
[[goal]]
figure = "nets_rerouted"
max = 70

# Run whose activity gives power and IR drop
# The default is the sustained workload. make memory-test-power names the memory test's run instead.
[vars]
# The ECO's repair rounds name each round's layout here, to have sign-off extract it
layout_def = "build/xdn_fast_eco1/flow/final.def"
power_run = "case=workload,src=always,sink=always,figure"

[power]
workload = "$power_run"

# Supply feed points, written by scripts/supply_feed.py
# TopMetal2 straps 10 um wide every 200 um for each net, crossing the TopMetal1 straps
sources.VDD = [
  ["TopMetal1", 61.000, 50.000],
  ["TopMetal1", 61.000, 250.000],
  ["TopMetal1", 61.000, 450.000],
  ["TopMetal1", 61.000, 650.000],
  ["TopMetal1", 61.000, 850.000],
  ["TopMetal1", 61.000, 1050.000],
  ["TopMetal1", 61.000, 1250.000],
  ["TopMetal1", 61.000, 1450.000],
  ["TopMetal1", 136.600, 50.000],
  ["TopMetal1", 136.600, 250.000],
  ["TopMetal1", 136.600, 450.000],
  ["TopMetal1", 136.600, 650.000],
  ["TopMetal1", 136.600, 850.000],
  ["TopMetal1", 136.600, 1050.000],
  ["TopMetal1", 136.600, 1250.000],
  ["TopMetal1", 136.600, 1450.000],
  ["TopMetal1", 212.200, 50.000],
  ["TopMetal1", 212.200, 250.000],
  ["TopMetal1", 212.200, 450.000],
  ["TopMetal1", 212.200, 650.000],
  ["TopMetal1", 212.200, 850.000],
  ["TopMetal1", 212.200, 1050.000],
  ["TopMetal1", 212.200, 1250.000],
  ["TopMetal1", 212.200, 1450.000],
  ["TopMetal1", 287.800, 50.000],
  ["TopMetal1", 287.800, 250.000],
  ["TopMetal1", 287.800, 450.000],
  ["TopMetal1", 287.800, 650.000],
  ["TopMetal1", 287.800, 850.000],
  ["TopMetal1", 287.800, 1050.000],
  ["TopMetal1", 287.800, 1250.000],
  ["TopMetal1", 287.800, 1450.000],
  ["TopMetal1", 363.400, 50.000],
  ["TopMetal1", 363.400, 250.000],
  ["TopMetal1", 363.400, 450.000],
  ["TopMetal1", 363.400, 650.000],
  ["TopMetal1", 363.400, 850.000],
  ["TopMetal1", 363.400, 1050.000],
  ["TopMetal1", 363.400, 1250.000],
  ["TopMetal1", 363.400, 1450.000],
  ["TopMetal1", 439.000, 50.000],
  ["TopMetal1", 439.000, 250.000],
  ["TopMetal1", 439.000, 450.000],
  ["TopMetal1", 439.000, 650.000],
  ["TopMetal1", 439.000, 850.000],
  ["TopMetal1", 439.000, 1050.000],
  ["TopMetal1", 439.000, 1250.000],
  ["TopMetal1", 439.000, 1450.000],
  ["TopMetal1", 514.600, 50.000],
  ["TopMetal1", 514.600, 250.000],
  ["TopMetal1", 514.600, 450.000],
  ["TopMetal1", 514.600, 650.000],
  ["TopMetal1", 514.600, 850.000],
  ["TopMetal1", 514.600, 1050.000],
  ["TopMetal1", 514.600, 1250.000],
  ["TopMetal1", 514.600, 1450.000],
  ["TopMetal1", 590.200, 50.000],
  ["TopMetal1", 590.200, 250.000],
  ["TopMetal1", 590.200, 450.000],
  ["TopMetal1", 590.200, 650.000],
  ["TopMetal1", 590.200, 850.000],
  ["TopMetal1", 590.200, 1050.000],
  ["TopMetal1", 590.200, 1250.000],
  ["TopMetal1", 590.200, 1450.000],
  ["TopMetal1", 665.800, 50.000],
  ["TopMetal1", 665.800, 250.000],
  ["TopMetal1", 665.800, 450.000],
  ["TopMetal1", 665.800, 650.000],
  ["TopMetal1", 665.800, 850.000],
  ["TopMetal1", 665.800, 1050.000],
  ["TopMetal1", 665.800, 1250.000],
  ["TopMetal1", 665.800, 1450.000],
  ["TopMetal1", 741.400, 50.000],
  ["TopMetal1", 741.400, 250.000],
  ["TopMetal1", 741.400, 450.000],
  ["TopMetal1", 741.400, 650.000],
  ["TopMetal1", 741.400, 850.000],
  ["TopMetal1", 741.400, 1050.000],
  ["TopMetal1", 741.400, 1250.000],
  ["TopMetal1", 741.400, 1450.000],
  ["TopMetal1", 817.000, 50.000],
  ["TopMetal1", 817.000, 250.000],
  ["TopMetal1", 817.000, 450.000],
  ["TopMetal1", 817.000, 650.000],
  ["TopMetal1", 817.000, 850.000],
  ["TopMetal1", 817.000, 1050.000],
  ["TopMetal1", 817.000, 1250.000],
  ["TopMetal1", 817.000, 1450.000],
  ["TopMetal1", 892.600, 50.000],
  ["TopMetal1", 892.600, 250.000],
  ["TopMetal1", 892.600, 450.000],
  ["TopMetal1", 892.600, 650.000],
  ["TopMetal1", 892.600, 850.000],
  ["TopMetal1", 892.600, 1050.000],
  ["TopMetal1", 892.600, 1250.000],
  ["TopMetal1", 892.600, 1450.000],
  ["TopMetal1", 968.200, 50.000],
  ["TopMetal1", 968.200, 250.000],
  ["TopMetal1", 968.200, 450.000],
  ["TopMetal1", 968.200, 650.000],
  ["TopMetal1", 968.200, 850.000],
  ["TopMetal1", 968.200, 1050.000],
  ["TopMetal1", 968.200, 1250.000],
  ["TopMetal1", 968.200, 1450.000],
  ["TopMetal1", 1043.800, 50.000],
  ["TopMetal1", 1043.800, 250.000],
  ["TopMetal1", 1043.800, 450.000],
  ["TopMetal1", 1043.800, 650.000],
  ["TopMetal1", 1043.800, 850.000],
  ["TopMetal1", 1043.800, 1050.000],
  ["TopMetal1", 1043.800, 1250.000],
  ["TopMetal1", 1043.800, 1450.000],
  ["TopMetal1", 1119.400, 50.000],
  ["TopMetal1", 1119.400, 250.000],
  ["TopMetal1", 1119.400, 450.000],
  ["TopMetal1", 1119.400, 650.000],
  ["TopMetal1", 1119.400, 850.000],
  ["TopMetal1", 1119.400, 1050.000],
  ["TopMetal1", 1119.400, 1250.000],
  ["TopMetal1", 1119.400, 1450.000],
  ["TopMetal1", 1195.000, 50.000],
  ["TopMetal1", 1195.000, 250.000],
  ["TopMetal1", 1195.000, 450.000],
  ["TopMetal1", 1195.000, 650.000],
  ["TopMetal1", 1195.000, 850.000],
  ["TopMetal1", 1195.000, 1050.000],
  ["TopMetal1", 1195.000, 1250.000],
  ["TopMetal1", 1195.000, 1450.000],
  ["TopMetal1", 1270.600, 50.000],
  ["TopMetal1", 1270.600, 250.000],
  ["TopMetal1", 1270.600, 450.000],
  ["TopMetal1", 1270.600, 650.000],
  ["TopMetal1", 1270.600, 850.000],
  ["TopMetal1", 1270.600, 1050.000],
  ["TopMetal1", 1270.600, 1250.000],
  ["TopMetal1", 1270.600, 1450.000],
  ["TopMetal1", 1346.200, 50.000],
  ["TopMetal1", 1346.200, 250.000],
  ["TopMetal1", 1346.200, 450.000],
  ["TopMetal1", 1346.200, 650.000],
  ["TopMetal1", 1346.200, 850.000],
  ["TopMetal1", 1346.200, 1050.000],
  ["TopMetal1", 1346.200, 1250.000],
  ["TopMetal1", 1346.200, 1450.000],
  ["TopMetal1", 1421.800, 50.000],
  ["TopMetal1", 1421.800, 250.000],
  ["TopMetal1", 1421.800, 450.000],
  ["TopMetal1", 1421.800, 650.000],
  ["TopMetal1", 1421.800, 850.000],
  ["TopMetal1", 1421.800, 1050.000],
  ["TopMetal1", 1421.800, 1250.000],
  ["TopMetal1", 1421.800, 1450.000],
  ["TopMetal1", 1497.400, 50.000],
  ["TopMetal1", 1497.400, 250.000],
  ["TopMetal1", 1497.400, 450.000],
  ["TopMetal1", 1497.400, 650.000],
  ["TopMetal1", 1497.400, 850.000],
  ["TopMetal1", 1497.400, 1050.000],
  ["TopMetal1", 1497.400, 1250.000],
  ["TopMetal1", 1497.400, 1450.000],
  ["TopMetal1", 1573.000, 50.000],
  ["TopMetal1", 1573.000, 250.000],
  ["TopMetal1", 1573.000, 450.000],
  ["TopMetal1", 1573.000, 650.000],
  ["TopMetal1", 1573.000, 850.000],
  ["TopMetal1", 1573.000, 1050.000],
  ["TopMetal1", 1573.000, 1250.000],
  ["TopMetal1", 1573.000, 1450.000],
  ["TopMetal1", 1648.600, 50.000],
  ["TopMetal1", 1648.600, 250.000],
  ["TopMetal1", 1648.600, 450.000],
  ["TopMetal1", 1648.600, 650.000],
  ["TopMetal1", 1648.600, 850.000],
  ["TopMetal1", 1648.600, 1050.000],
  ["TopMetal1", 1648.600, 1250.000],
  ["TopMetal1", 1648.600, 1450.000],
  ["TopMetal1", 1724.200, 50.000],
  ["TopMetal1", 1724.200, 250.000],
  ["TopMetal1", 1724.200, 450.000],
  ["TopMetal1", 1724.200, 650.000],
  ["TopMetal1", 1724.200, 850.000],
  ["TopMetal1", 1724.200, 1050.000],
  ["TopMetal1", 1724.200, 1250.000],
  ["TopMetal1", 1724.200, 1450.000],
  ["TopMetal1", 1799.800, 50.000],
  ["TopMetal1", 1799.800, 250.000],
  ["TopMetal1", 1799.800, 450.000],
  ["TopMetal1", 1799.800, 650.000],
  ["TopMetal1", 1799.800, 850.000],
  ["TopMetal1", 1799.800, 1050.000],
  ["TopMetal1", 1799.800, 1250.000],
  ["TopMetal1", 1799.800, 1450.000],
  ["TopMetal1", 1875.400, 50.000],
  ["TopMetal1", 1875.400, 250.000],
  ["TopMetal1", 1875.400, 450.000],
  ["TopMetal1", 1875.400, 650.000],
  ["TopMetal1", 1875.400, 850.000],
  ["TopMetal1", 1875.400, 1050.000],
  ["TopMetal1", 1875.400, 1250.000],
  ["TopMetal1", 1875.400, 1450.000],
  ["TopMetal1", 1951.000, 50.000],
  ["TopMetal1", 1951.000, 250.000],
  ["TopMetal1", 1951.000, 450.000],
  ["TopMetal1", 1951.000, 650.000],
  ["TopMetal1", 1951.000, 850.000],
  ["TopMetal1", 1951.000, 1050.000],
  ["TopMetal1", 1951.000, 1250.000],
  ["TopMetal1", 1951.000, 1450.000],
  ["TopMetal1", 2026.600, 50.000],
  ["TopMetal1", 2026.600, 250.000],
  ["TopMetal1", 2026.600, 450.000],
  ["TopMetal1", 2026.600, 650.000],
  ["TopMetal1", 2026.600, 850.000],
  ["TopMetal1", 2026.600, 1050.000],
  ["TopMetal1", 2026.600, 1250.000],
  ["TopMetal1", 2026.600, 1450.000],
  ["TopMetal1", 2102.200, 50.000],
  ["TopMetal1", 2102.200, 250.000],
  ["TopMetal1", 2102.200, 450.000],
  ["TopMetal1", 2102.200, 650.000],
  ["TopMetal1", 2102.200, 850.000],
  ["TopMetal1", 2102.200, 1050.000],
  ["TopMetal1", 2102.200, 1250.000],
  ["TopMetal1", 2102.200, 1450.000],
  ["TopMetal1", 2177.800, 50.000],
  ["TopMetal1", 2177.800, 250.000],
  ["TopMetal1", 2177.800, 450.000],
  ["TopMetal1", 2177.800, 650.000],
  ["TopMetal1", 2177.800, 850.000],
  ["TopMetal1", 2177.800, 1050.000],
  ["TopMetal1", 2177.800, 1250.000],
  ["TopMetal1", 2177.800, 1450.000],
  ["TopMetal1", 2253.400, 50.000],
  ["TopMetal1", 2253.400, 250.000],
  ["TopMetal1", 2253.400, 450.000],
  ["TopMetal1", 2253.400, 650.000],
  ["TopMetal1", 2253.400, 850.000],
  ["TopMetal1", 2253.400, 1050.000],
  ["TopMetal1", 2253.400, 1250.000],
  ["TopMetal1", 2253.400, 1450.000],
]
sources.VSS = [
  ["TopMetal1", 23.200, 150.000],
  ["TopMetal1", 23.200, 350.000],
  ["TopMetal1", 23.200, 550.000],
  ["TopMetal1", 23.200, 750.000],
  ["TopMetal1", 23.200, 950.000],
  ["TopMetal1", 23.200, 1150.000],
  ["TopMetal1", 23.200, 1350.000],
  ["TopMetal1", 98.800, 150.000],
  ["TopMetal1", 98.800, 350.000],
  ["TopMetal1", 98.800, 550.000],
  ["TopMetal1", 98.800, 750.000],
  ["TopMetal1", 98.800, 950.000],
  ["TopMetal1", 98.800, 1150.000],
  ["TopMetal1", 98.800, 1350.000],
  ["TopMetal1", 174.400, 150.000],
  ["TopMetal1", 174.400, 350.000],
  ["TopMetal1", 174.400, 550.000],
  ["TopMetal1", 174.400, 750.000],
  ["TopMetal1", 174.400, 950.000],
  ["TopMetal1", 174.400, 1150.000],
  ["TopMetal1", 174.400, 1350.000],
  ["TopMetal1", 250.000, 150.000],
  ["TopMetal1", 250.000, 350.000],
  ["TopMetal1", 250.000, 550.000],
  ["TopMetal1", 250.000, 750.000],
  ["TopMetal1", 250.000, 950.000],
  ["TopMetal1", 250.000, 1150.000],
  ["TopMetal1", 250.000, 1350.000],
  ["TopMetal1", 325.600, 150.000],
  ["TopMetal1", 325.600, 350.000],
  ["TopMetal1", 325.600, 550.000],
  ["TopMetal1", 325.600, 750.000],
  ["TopMetal1", 325.600, 950.000],
  ["TopMetal1", 325.600, 1150.000],
  ["TopMetal1", 325.600, 1350.000],
  ["TopMetal1", 401.200, 150.000],
  ["TopMetal1", 401.200, 350.000],
  ["TopMetal1", 401.200, 550.000],
  ["TopMetal1", 401.200, 750.000],
  ["TopMetal1", 401.200, 950.000],
  ["TopMetal1", 401.200, 1150.000],
  ["TopMetal1", 401.200, 1350.000],
  ["TopMetal1", 476.800, 150.000],
  ["TopMetal1", 476.800, 350.000],
  ["TopMetal1", 476.800, 550.000],
  ["TopMetal1", 476.800, 750.000],
  ["TopMetal1", 476.800, 950.000],
  ["TopMetal1", 476.800, 1150.000],
  ["TopMetal1", 476.800, 1350.000],
  ["TopMetal1", 552.400, 150.000],
  ["TopMetal1", 552.400, 350.000],
  ["TopMetal1", 552.400, 550.000],
  ["TopMetal1", 552.400, 750.000],
  ["TopMetal1", 552.400, 950.000],
  ["TopMetal1", 552.400, 1150.000],
  ["TopMetal1", 552.400, 1350.000],
  ["TopMetal1", 628.000, 150.000],
  ["TopMetal1", 628.000, 350.000],
  ["TopMetal1", 628.000, 550.000],
  ["TopMetal1", 628.000, 750.000],
  ["TopMetal1", 628.000, 950.000],
  ["TopMetal1", 628.000, 1150.000],
  ["TopMetal1", 628.000, 1350.000],
  ["TopMetal1", 703.600, 150.000],
  ["TopMetal1", 703.600, 350.000],
  ["TopMetal1", 703.600, 550.000],
  ["TopMetal1", 703.600, 750.000],
  ["TopMetal1", 703.600, 950.000],
  ["TopMetal1", 703.600, 1150.000],
  ["TopMetal1", 703.600, 1350.000],
  ["TopMetal1", 779.200, 150.000],
  ["TopMetal1", 779.200, 350.000],
  ["TopMetal1", 779.200, 550.000],
  ["TopMetal1", 779.200, 750.000],
  ["TopMetal1", 779.200, 950.000],
  ["TopMetal1", 779.200, 1150.000],
  ["TopMetal1", 779.200, 1350.000],
  ["TopMetal1", 854.800, 150.000],
  ["TopMetal1", 854.800, 350.000],
  ["TopMetal1", 854.800, 550.000],
  ["TopMetal1", 854.800, 750.000],
  ["TopMetal1", 854.800, 950.000],
  ["TopMetal1", 854.800, 1150.000],
  ["TopMetal1", 854.800, 1350.000],
  ["TopMetal1", 930.400, 150.000],
  ["TopMetal1", 930.400, 350.000],
  ["TopMetal1", 930.400, 550.000],
  ["TopMetal1", 930.400, 750.000],
  ["TopMetal1", 930.400, 950.000],
  ["TopMetal1", 930.400, 1150.000],
  ["TopMetal1", 930.400, 1350.000],
  ["TopMetal1", 1006.000, 150.000],
  ["TopMetal1", 1006.000, 350.000],
  ["TopMetal1", 1006.000, 550.000],
  ["TopMetal1", 1006.000, 750.000],
  ["TopMetal1", 1006.000, 950.000],
  ["TopMetal1", 1006.000, 1150.000],
  ["TopMetal1", 1006.000, 1350.000],
  ["TopMetal1", 1081.600, 150.000],
  ["TopMetal1", 1081.600, 350.000],
  ["TopMetal1", 1081.600, 550.000],
  ["TopMetal1", 1081.600, 750.000],
  ["TopMetal1", 1081.600, 950.000],
  ["TopMetal1", 1081.600, 1150.000],
  ["TopMetal1", 1081.600, 1350.000],
  ["TopMetal1", 1157.200, 150.000],
  ["TopMetal1", 1157.200, 350.000],
  ["TopMetal1", 1157.200, 550.000],
  ["TopMetal1", 1157.200, 750.000],
  ["TopMetal1", 1157.200, 950.000],
  ["TopMetal1", 1157.200, 1150.000],
  ["TopMetal1", 1157.200, 1350.000],
  ["TopMetal1", 1232.800, 150.000],
  ["TopMetal1", 1232.800, 350.000],
  ["TopMetal1", 1232.800, 550.000],
  ["TopMetal1", 1232.800, 750.000],
  ["TopMetal1", 1232.800, 950.000],
  ["TopMetal1", 1232.800, 1150.000],
  ["TopMetal1", 1232.800, 1350.000],
  ["TopMetal1", 1308.400, 150.000],
  ["TopMetal1", 1308.400, 350.000],
  ["TopMetal1", 1308.400, 550.000],
  ["TopMetal1", 1308.400, 750.000],
  ["TopMetal1", 1308.400, 950.000],
  ["TopMetal1", 1308.400, 1150.000],
  ["TopMetal1", 1308.400, 1350.000],
  ["TopMetal1", 1384.000, 150.000],
  ["TopMetal1", 1384.000, 350.000],
  ["TopMetal1", 1384.000, 550.000],
  ["TopMetal1", 1384.000, 750.000],
  ["TopMetal1", 1384.000, 950.000],
  ["TopMetal1", 1384.000, 1150.000],
  ["TopMetal1", 1384.000, 1350.000],
  ["TopMetal1", 1459.600, 150.000],
  ["TopMetal1", 1459.600, 350.000],
  ["TopMetal1", 1459.600, 550.000],
  ["TopMetal1", 1459.600, 750.000],
  ["TopMetal1", 1459.600, 950.000],
  ["TopMetal1", 1459.600, 1150.000],
  ["TopMetal1", 1459.600, 1350.000],
  ["TopMetal1", 1535.200, 150.000],
  ["TopMetal1", 1535.200, 350.000],
  ["TopMetal1", 1535.200, 550.000],
  ["TopMetal1", 1535.200, 750.000],
  ["TopMetal1", 1535.200, 950.000],
  ["TopMetal1", 1535.200, 1150.000],
  ["TopMetal1", 1535.200, 1350.000],
  ["TopMetal1", 1610.800, 150.000],
  ["TopMetal1", 1610.800, 350.000],
  ["TopMetal1", 1610.800, 550.000],
  ["TopMetal1", 1610.800, 750.000],
  ["TopMetal1", 1610.800, 950.000],
  ["TopMetal1", 1610.800, 1150.000],
  ["TopMetal1", 1610.800, 1350.000],
  ["TopMetal1", 1686.400, 150.000],
  ["TopMetal1", 1686.400, 350.000],
  ["TopMetal1", 1686.400, 550.000],
  ["TopMetal1", 1686.400, 750.000],
  ["TopMetal1", 1686.400, 950.000],
  ["TopMetal1", 1686.400, 1150.000],
  ["TopMetal1", 1686.400, 1350.000],
  ["TopMetal1", 1762.000, 150.000],
  ["TopMetal1", 1762.000, 350.000],
  ["TopMetal1", 1762.000, 550.000],
  ["TopMetal1", 1762.000, 750.000],
  ["TopMetal1", 1762.000, 950.000],
  ["TopMetal1", 1762.000, 1150.000],
  ["TopMetal1", 1762.000, 1350.000],
  ["TopMetal1", 1837.600, 150.000],
  ["TopMetal1", 1837.600, 350.000],
  ["TopMetal1", 1837.600, 550.000],
  ["TopMetal1", 1837.600, 750.000],
  ["TopMetal1", 1837.600, 950.000],
  ["TopMetal1", 1837.600, 1150.000],
  ["TopMetal1", 1837.600, 1350.000],
  ["TopMetal1", 1913.200, 150.000],
  ["TopMetal1", 1913.200, 350.000],
  ["TopMetal1", 1913.200, 550.000],
  ["TopMetal1", 1913.200, 750.000],
  ["TopMetal1", 1913.200, 950.000],
  ["TopMetal1", 1913.200, 1150.000],
  ["TopMetal1", 1913.200, 1350.000],
  ["TopMetal1", 1988.800, 150.000],
  ["TopMetal1", 1988.800, 350.000],
  ["TopMetal1", 1988.800, 550.000],
  ["TopMetal1", 1988.800, 750.000],
  ["TopMetal1", 1988.800, 950.000],
  ["TopMetal1", 1988.800, 1150.000],
  ["TopMetal1", 1988.800, 1350.000],
  ["TopMetal1", 2064.400, 150.000],
  ["TopMetal1", 2064.400, 350.000],
  ["TopMetal1", 2064.400, 550.000],
  ["TopMetal1", 2064.400, 750.000],
  ["TopMetal1", 2064.400, 950.000],
  ["TopMetal1", 2064.400, 1150.000],
  ["TopMetal1", 2064.400, 1350.000],
  ["TopMetal1", 2140.000, 150.000],
  ["TopMetal1", 2140.000, 350.000],
  ["TopMetal1", 2140.000, 550.000],
  ["TopMetal1", 2140.000, 750.000],
  ["TopMetal1", 2140.000, 950.000],
  ["TopMetal1", 2140.000, 1150.000],
  ["TopMetal1", 2140.000, 1350.000],
  ["TopMetal1", 2215.600, 150.000],
  ["TopMetal1", 2215.600, 350.000],
  ["TopMetal1", 2215.600, 550.000],
  ["TopMetal1", 2215.600, 750.000],
  ["TopMetal1", 2215.600, 950.000],
  ["TopMetal1", 2215.600, 1150.000],
  ["TopMetal1", 2215.600, 1350.000],
  ["TopMetal1", 2291.200, 150.000],
  ["TopMetal1", 2291.200, 350.000],
  ["TopMetal1", 2291.200, 550.000],
  ["TopMetal1", 2291.200, 750.000],
  ["TopMetal1", 2291.200, 950.000],
  ["TopMetal1", 2291.200, 1150.000],
  ["TopMetal1", 2291.200, 1350.000],
]
# End of supply feed points
