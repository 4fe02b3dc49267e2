# Chilcotin-XDN

Chilcotin-XDN is the recursive wavelet-domain X-ray video denoiser of a cardiac imaging
processor, hardened as one flat IHP SG13G2 block, `xdn`, at 115 MHz. It takes 64 x 64 tiles of a
1024 x 1024 detector at 30 frames/s as 80 x 80 windows over AXI4-Stream, stabilizes them with a
generalized Anscombe transform, takes a three-level reversible 5/3 wavelet transform, blends each
current coefficient toward the motion-compensated reference by a gain curve driven by a per-tile
noise estimate, transforms back and sends the denoised tile with a status trailer. The block has
52,692 cells and six SRAM macros (four 512x64 coefficient banks, two 256x32 line buffers).

![Routed layout of xdn](runs/2026-12-25-routed.png)

This is release 1.0 of the block, commit `b0e6715`, tagged `v1.0`. From a clean checkout with
an empty build folder, `make signoff` on that commit ended in **SIGNOFF PASS** against the
locked limits, every project check passed on the same layout, and `make views` built the
hand-off views and passed their checks (`runs/2026-12-25-release-1.0.rst`). The RTL is frozen at
commit `754dc22`, inside a frozen outline of 2,316.48 x 1,546.02 um (3.581 mm2). Since the freeze
it has gained one assertion, the write-back queue's bound in `rtl/coef_mem.sv`, which synthesis
removes, so the netlist is unchanged. Commits after the release change only documents.

## Targets and results

Figures are from the release run of `make signoff` on commit `b0e6715`
(`runs/2026-12-25-release-1.0.rst`, with the sign-off figures in `runs/signoff.csv`) and from
the project's own checks that the same command ran on that layout.

| target | limit | measured | source |
|---|---|---|---|
| clock, setup at slow 1.08 V 125 C with 5% OCV | 8.695 ns, slack >= 0 | +0.784 ns | sign-off `slack` |
| hold at slow and fast | slack >= 0 | +0.162 ns slow, +0.048 ns fast | sign-off `slack` |
| shift mode, setup and hold | slack >= 0 | +2.039 ns, +0.048 ns | sign-off `slack` |
| tile interval, source valid and sink ready | <= 13,200 cycles | 12,803 cycles | bench `workload`, sign-off `goals` |
| die area | <= 3,581,325 um2 | 3,581,324 um2 | sign-off `goals` |
| stabilizer latency, input register to transform | <= 10 cycles | 6 cycles | `scripts/measure_latency.py` |
| blend latency, coefficient in to out | <= 8 cycles | 4 cycles | `scripts/measure_latency.py` |
| spread of arithmetic stage slacks, routed, clock tree propagated | <= 1.0 ns | 0.321 ns | `scripts/stage_slack.py` |
| leaf loads of any pipeline flop | <= 24 | 21 | `scripts/pipeline_fanout.py` |
| outline | frozen at RTL freeze | 2,316.48 x 1,546.02 um die | `scripts/check_floorplan.py` |
| starting utilization | 56% | 56.02% | `scripts/check_floorplan.py` |
| aspect ratio | 1.5:1 | 1.501:1 | `scripts/check_floorplan.py` |
| signal layers, TopMetal2 | Metal1-Metal5, none on TopMetal2 | met, 0 TopMetal2 shapes | sign-off `routing`, `scripts/check_topmetal2.py` |
| static IR drop, fed by the assumed chip grid | <= 3% a rail | 0.067% VDD, 0.100% VSS | sign-off `ir` |
| supply current density at 105 C | ratio <= 1 | 0.728 (Via1 to Via4 of VSS) | `scripts/check_current_density.py` |
| DRC and LVS | clean | 0 markers, LVS pass | sign-off `drc`, `lvs` |
| scan shift through 8 chains | every bit arrives | pass, 2,060 bits | `tools/scan_shift.py` |
| size | planned 52,692 cells and six macros | 52,692 cells | sign-off `size`, `doc/specification.rst` |

The routed utilization is 59.47% without fill. Power on the sustained workload is 62.9 mW at
the typical corner. The size was first estimated at about 31,000 cells. The specification now
plans the built size and gives the cause: the level-2 and level-3 column state of both wavelet
engines is held in registers (212,480 um2), and the first synthesis found the units larger than
the estimate.

## Status

Closed: specification and interface (`doc/`), bit-exact model, full RTL, the self-checking bench
(11 runs, all passing) with its bound interface checks and the unit benches, coverage (99.4%
lines, 98.0% branches), mutants (27 of 30 over all modules, 18 of 20 in control logic, and a
proof for each survivor with the gaps listed below), equivalence of the placed and the routed netlist
with the RTL, placement, clock tree, routing, GDS, the RTL freeze with its outline, a whole
sign-off in both modes (`func` and `shift`) with SIGNOFF PASS and no pending row, the IR drop
with the chip grid's feed points, and the hand-off views with their checks. The block is flat,
so there is no hierarchy to time across.

Open, or shown only in part:

- The write-back queue's mutant is proved harmless only while the queue holds at most three
  words. An assertion checks that bound in every four-state bench run, and no proof covers it.
  The step from the units' proofs to the whole inverse engine for two other survivors is argued
  in `doc/verification.rst`, not proved.
- Sign-off's `rtl` check leaves 253 of 40,013 compare points (the multiplies and squares of the
  blend and both stabilizers) to random cycles. Every one lies in the cone of an output or
  memory input that the project's equivalence proof covers (`make compare-point-cones`), but
  that proof reads the RTL through the synthesis tool's front end alone.
- The kit states current-density limits for 105 C only, so the current density is not shown at
  the 125 C corner. The via limits follow the technology LEF's reading, 28 times stricter than
  the process specification's on Via1 to Via4. The currents come from the workload's power at
  the typical corner.
- The IR drop holds for the assumed chip grid (TopMetal2 straps of 10 um every 200 um for each
  net, `doc/floorplan.rst`).
- The register arrivals spread over 0.168 ns routed at the slow corner, against 0.129 ns on the
  built tree, on the layout of the 1.1 RTL. The tree is balanced on estimated wires whose values
  are fitted to sign-off's extraction, and the rest of the difference varies net by net
  (`runs/2026-12-25-wire-calibration.rst`).
- Scan does not test the memory arrays, whose built-in test ports are tied off, nor the logic
  that only the memories reach or feed in capture (`doc/integration.rst`).
- The block is not filled, and sign-off's density item was not run.
- The Liberty models are written from sign-off's extraction of each corner, with early input
  loads fitted to the `sg13g2_buf_4` driver of the port limits, and agree with the flat block
  in hold within 0.2 ps. With a stronger driver on the long west input wires they read hold up to
  0.022 ns better, and they read setup up to 0.162 ns worse (`runs/2026-12-25-timing-models.rst`).

## Using it

You need the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts' platform views
(`$FLOW_HOME`), Python 3.11, Verilator 5, Yosys with `read_slang`, OpenROAD, KLayout, the
project's synthesis, layout, simulation and equivalence tools (see `tools/README.rst`), and the
`signoff` command, which is the project's sign-off.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's tests, checks that the committed bench cases regenerate unchanged, runs the
unit benches and latencies, the mutant proofs, the proof that the RTL with the memory test held
off equals release 1.0, every bench run in four states with
assertions, each own check against its bad input, the sign-off bench, coverage and mutants, and the flow through placement
with its equivalence proof and the early sign-off.

Other targets:

| target | result |
|---|---|
| `make synth` | netlist and cell report by unit in `build/synth/` |
| `make place` | floorplan, scan swap, power grid and placement in `build/flow/` |
| `make gds` | clock tree, routing, ECO, final views and `build/flow/final.gds` |
| `make check-final` | the own checks on the routed layout |
| `make path-groups` | worst setup and hold path of each timing group, modes `func` and `shift` and the capture case, at slow and fast, on sign-off's parasitics |
| `make signoff-classes` | count and worst figure of each violation class of the whole sign-off run |
| `make signoff` | the whole sign-off run and the own checks, the final netlist's equivalence, the timing groups and the violation classes |
| `make check-current-density` | current density of every supply segment of the last sign-off run |
| `make supply-feed` | rewrite the chip grid's feed points in `signoff/xdn.toml` after the grid changes |
| `make compare-point-cones` | the output or memory input behind each compare point that sign-off leaves to random cycles |
| `make equivalence-final` | equivalence of the routed netlist with the RTL |
| `make equivalence-frozen` | equivalence of the RTL, `mbist_run` held low, with release 1.0's RTL at every output and macro input pin |
| `make views-bad` | the model check against its bad inputs, on a routed layout |
| `make views` | hand-off GDS, LEF, Liberty at slow and fast, netlist, SPEF (the router's, and sign-off's at slow and fast), SDCs and scan description in `build/handoff/`, and their checks |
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
| `constraints/` | one SDC per mode, and one for the capture case of scan |
| `flow/` | layout stages as OpenROAD Tcl |
| `scripts/` | own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |
