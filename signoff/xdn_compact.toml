# Sign-off of the compact derivative, xdn_compact
# The same RTL, memories, ports, modes, constraints and bench as xdn, laid out by make CONFIG=xdn_compact
# in its own outline. Only the limits file, the layout files and the supply feed points differ.
include = "signoff/xdn_compact.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/xdn_compact/synth/xdn.v"
def = "build/xdn_compact/flow/final.def"
gds = "build/xdn_compact/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memory views from the kit
# The flow platform has no view of the two-port memory, and its copy of the 512x64 Liberty gives the
# outputs a load limit in farads, so both memories take the kit's Liberty. The simulation models are
# the project's, which behave as the kit's and can carry one injected fault each.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# Memory test on memories with one injected fault
# Each run must set exactly the fail bit of the memory that carries the fault. Together the runs take
# every fault kind into both memory types and set every fail bit. The last run raises mbist_run with
# the release of rst_n on good memories, so the test must wait for its own reset synchronizer.
[[extra_bench]]
top = "xdn_memory_test_tb"
files = ["tb/xdn_memory_test_tb.sv"]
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

# Run whose activity gives power and IR drop
# The default is the sustained workload. make memory-test-power names the memory test's run instead.
[vars]
power_run = "case=workload,src=always,sink=always,figure"

[power]
workload = "$power_run"

# Supply feed points, written by scripts/supply_feed.py
sources.VDD = []
sources.VSS = []
# End of supply feed points
