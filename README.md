# Chilcotin-XDN

Chilcotin-XDN is the recursive wavelet-domain X-ray video denoiser of a cardiac imaging
processor, hardened as one flat IHP SG13G2 block, `xdn`, at 115 MHz. It takes 64 x 64 tiles of a
1024 x 1024 detector at 30 frames/s as 80 x 80 windows over AXI4-Stream, stabilizes them with a
generalized Anscombe transform, takes a three-level reversible 5/3 wavelet transform, blends each
current coefficient toward the motion-compensated reference by a gain curve driven by a per-tile
noise estimate, transforms back and sends the denoised tile with a status trailer. The block has
52,692 cells and six SRAM macros (four 512x64 coefficient banks, two 256x32 line buffers).

![Routed layout of xdn](runs/2026-12-25-routed.png)

The whole sign-off run of `make signoff` on commit `63de96f` ended in **SIGNOFF PASS**, with
every project check passing on the same layout (see Status). The RTL is frozen at commit
`754dc22`, inside a frozen outline of 2,316.48 x 1,546.02 um (3.581 mm2). A later RTL change
needs a reason from a report, a review or a failing test.

## Targets and results

Figures are from the whole sign-off run of `make signoff` on commit `63de96f` (recorded in
`runs/2026-12-25-rtl-freeze.rst`, with the sign-off figures in `runs/signoff.csv`) and from the
project's own checks that the same command ran on that layout. Later commits change only
documents.

| target | limit | measured | source |
|---|---|---|---|
| clock, setup at slow 1.08 V 125 C with 5% OCV | 8.695 ns, slack >= 0 | +0.784 ns | sign-off `slack` |
| hold at slow and fast | slack >= 0 | +0.162 ns slow, +0.048 ns fast | sign-off `slack` |
| tile interval, source valid and sink ready | <= 13,200 cycles | 12,803 cycles | bench `workload` |
| stabilizer latency, input register to transform | <= 10 cycles | 6 cycles | `scripts/measure_latency.py` |
| blend latency, coefficient in to out | <= 8 cycles | 4 cycles | `scripts/measure_latency.py` |
| spread of arithmetic stage slacks, routed, clock tree propagated | <= 1.0 ns | 0.321 ns | `scripts/stage_slack.py` |
| leaf loads of any pipeline flop | <= 24 | 21 | `scripts/pipeline_fanout.py` |
| outline | frozen at RTL freeze | 2,316.48 x 1,546.02 um die | `scripts/check_floorplan.py` |
| starting utilization | 56% | 56.02% | `scripts/check_floorplan.py` |
| aspect ratio | 1.5:1 | 1.501:1 | `scripts/check_floorplan.py` |
| signal layers, TopMetal2 | Metal1-Metal5, none on TopMetal2 | met, 0 TopMetal2 shapes | sign-off `routing`, `scripts/check_topmetal2.py` |
| static IR drop per rail | <= 3% | 0.09% | sign-off `ir` |
| DRC and LVS | clean | 0 markers, LVS pass | sign-off `drc`, `lvs` |
| scan shift through 8 chains | every bit arrives | pass, 2,060 bits | `tools/scan_shift.py` |
| size | about 31,000 cells (estimate) | 52,692 cells | synthesis, see `runs/2026-12-25-first-synthesis.rst` |

The routed utilization is 59.47% without fill. Power on the sustained workload is 62.9 mW.

## Status

Closed: specification and interface (`doc/`), bit-exact model, full RTL, the self-checking bench
(11 runs, all passing) and unit benches, coverage (99.4% lines, 98.0% branches), mutants (27 of
30 over all modules, 18 of 20 in control logic), placement, clock tree, routing, GDS and the
hand-off views (`make views`), the RTL freeze with its outline, and a whole sign-off in both
modes (`func` and `shift`) with SIGNOFF PASS and no pending row. The block is flat, so there is
no hierarchy to time across.

Open:

- The cell count is 52,692 against the estimate of about 31,000, because the level-2/3 column
  state of both wavelet engines is in registers (about 210,000 um2). The gain curve takes 32
  entries, the smallest the requirements allow, as the nearest to the estimate.
- The channel's units are not held in the channel by a region (design review D5). A region
  was tried and missed setup by 13.98 ns at placement (`runs/2026-12-25-channel-region.rst`).
- Five mutants survive, and `make proofs` proves each unable to change an output. The proof
  for the write-back queue rests on the queue never holding four words, which an assertion
  checks in every four-state bench run but no proof covers. `doc/verification.rst` gives the
  reason for each.
- The `rtl` check leaves 253 of 40,013 compare points to 20,000 random cycles, because their
  proofs do not finish. All lie behind multiplies and squares of the blend and both
  stabilizers.

## Using it

You need the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts' platform views
(`$FLOW_HOME`), Python 3.11, Verilator 5, Yosys with `read_slang`, OpenROAD, KLayout, the
project's synthesis, layout, simulation and equivalence tools (see `tools/README.rst`), and the
`signoff` command, which is the project's sign-off.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's tests, checks that the committed bench cases regenerate unchanged, runs the
unit benches and latencies, the mutant proofs, every bench run in four states with
assertions, each own check against its bad input, the sign-off bench, coverage and mutants, and the flow through placement
with its equivalence proof and the early sign-off.

Other targets:

| target | result |
|---|---|
| `make synth` | netlist and cell report by unit in `build/synth/` |
| `make place` | floorplan, scan swap, power grid and placement in `build/flow/` |
| `make gds` | clock tree, routing, ECO, final views and `build/flow/final.gds` |
| `make check-final` | the own checks on the routed layout |
| `make path-groups` | worst setup and hold path of each timing group, both modes at slow and fast, on sign-off's parasitics |
| `make signoff-classes` | count and worst figure of each violation class of the whole sign-off run |
| `make signoff` | the whole sign-off run and the own checks |
| `make views` | hand-off GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDCs and scan description in `build/handoff/`, and their checks |
| `make pictures`, `make picture-routed` | layout pictures in `build/pictures/` |

`build/` may be a link to a folder elsewhere. Every stage is redone when the content of its
inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, floorplan and clocking, integration notes, verification plan, design review |
| `model/` | bit-exact Python model, tile schedule model, model tests, case generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level bench, unit benches, bench cases and the own checks' bad cases |
| `constraints/` | one SDC per mode |
| `flow/` | layout stages as OpenROAD Tcl |
| `scripts/` | own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |
