# Chilcotin-XDN

Chilcotin-XDN is the recursive wavelet-domain X-ray video denoiser of a cardiac imaging
processor, hardened as one flat IHP SG13G2 block, `xdn`, at 115 MHz. It takes 64 x 64 tiles of a
1024 x 1024 detector at 30 frames/s as 80 x 80 windows over AXI4-Stream, stabilizes them with a
generalized Anscombe transform, takes a three-level reversible 5/3 wavelet transform, blends each
current coefficient toward the motion-compensated reference by a gain curve driven by a per-tile
noise estimate, transforms back and sends the denoised tile with a status trailer. A built-in
March C- test checks its six SRAM macros (four 512x64 coefficient banks, two 256x32 line
buffers) at speed. The block has 53,301 cells.

![Routed layout of xdn, release 1.1](runs/2026-12-25-routed-1.1.png)

This is release 1.1 of the block, commit `fb709fe`. From a clean checkout with an empty build
folder, `make signoff` on that commit ended in **SIGNOFF PASS** against the locked limits, every
project check passed on the same layout, and `make views` built the hand-off views and passed
their checks (`runs/2026-12-25-release-1.1.rst`). Commits after it change only documents.

The repository keeps no tags. To mark the releases in your clone:

    git tag -a v1.0 b0e6715 -m "xdn release 1.0"
    git tag -a v1.1 fb709fe -m "xdn release 1.1"

Release 1.1 is the block's first change after release 1.0. It adds the memory test (ports
`mbist_run`, `mbist_done` and `mbist_fail[5:0]` on the south edge, section Memory test of
`doc/specification.rst`), and with it:

- Liberty models written from sign-off's extraction of each corner, whose hold agrees with the
  flat block within 10 ps on the optimistic side (`runs/2026-12-25-timing-models.rst`);
- capture at 115 MHz timed at both corners (`constraints/capture.sdc`, `make path-groups`);
- placement estimates fitted to sign-off's extraction, which narrowed the routed clock spread
  (`runs/2026-12-25-wire-calibration.rst`);
- macro supply straps at half the pitch, for the memory test's currents
  (`runs/2026-12-25-memory-test-power.rst`);
- a routed repair of loads within 15% of their limit, because sign-off reads the slow corner's
  wires 1.12 times heavier than the flow's extraction.

The outline is that of release 1.0, and `make equivalence-frozen` proves that with `mbist_run`
held low the RTL equals release 1.0's at every output and every memory input pin.

## Targets and results

Figures are from the release run of `make signoff` on commit `fb709fe`
(`runs/2026-12-25-release-1.1.rst`, with the sign-off figures in `runs/signoff.csv`) and from
the project's own checks that the same command ran on that layout.

| target | limit | measured | source |
|---|---|---|---|
| clock, setup at slow 1.08 V 125 C with 5% OCV | 8.695 ns, slack >= 0 | +0.578 ns | sign-off `slack` |
| hold at slow and fast | slack >= 0 | +0.349 ns slow, +0.116 ns fast | sign-off `slack` |
| shift mode, setup and hold | slack >= 0 | +1.541 ns, +0.116 ns | sign-off `slack` |
| tile interval, source valid and sink ready | <= 13,200 cycles | 12,803 cycles | bench `workload`, sign-off `goals` |
| memory test length | as specified, 10,245 cycles | 10,245 cycles, every fail bit low | bench `memory_test` |
| memory test against injected faults | each fault sets its memory's fail bit | 24 of 24 faults | `make memory-faults` |
| function with `mbist_run` low | equal to release 1.0 | equivalent at 28 output bits and 1,752 memory input pins | `make equivalence-frozen` |
| die area | <= 3,581,325 um2 | 3,581,324 um2 | sign-off `goals` |
| stabilizer latency, input register to transform | <= 10 cycles | 6 cycles | `scripts/measure_latency.py` |
| blend latency, coefficient in to out | <= 8 cycles | 4 cycles | `scripts/measure_latency.py` |
| spread of arithmetic stage slacks, routed, clock tree propagated | <= 1.0 ns | 0.376 ns | `scripts/stage_slack.py` |
| leaf loads of any pipeline flop | <= 24 | 21 | `scripts/pipeline_fanout.py` |
| outline | frozen at RTL freeze | 2,316.48 x 1,546.02 um die | `scripts/check_floorplan.py` |
| starting utilization | 56%, at most half a point over | 56.33% | `scripts/check_floorplan.py` |
| aspect ratio | 1.5:1 | 1.501:1 | `scripts/check_floorplan.py` |
| signal layers, TopMetal2 | Metal1-Metal5, none on TopMetal2 | met, 0 TopMetal2 shapes | sign-off `routing`, `scripts/check_topmetal2.py` |
| static IR drop, fed by the assumed chip grid | <= 3% a rail | 0.069% VDD, 0.104% VSS (workload); 0.073%, 0.085% (memory test) | sign-off `ir`, `make memory-test-power` |
| supply current density at 105 C | ratio <= 1 | 0.859 workload, 0.701 memory test (Via1 to Via4 of VSS) | `scripts/check_current_density.py` |
| clock pins of each memory, functional and test | within 10 ps | 0.0 ps over 8 pairs | `scripts/clock_report.py` |
| DRC and LVS | clean | 0 markers, LVS pass | sign-off `drc`, `lvs` |
| scan shift through 8 chains | every bit arrives | pass, 2,058 bits | `tools/scan_shift.py` |
| size | planned 53,301 cells and six macros | 53,301 cells | sign-off `size`, `doc/specification.rst` |

The routed utilization is 59.98% without fill. Power at the typical corner is 62.2 mW on the
sustained workload and 75.9 mW during the memory test. The memory test takes 89.1 us at
115 MHz. Capture at 115 MHz meets at both corners in the project's own timing
(`doc/integration.rst`, section Scan and test). The size was first estimated at about 31,000
cells. The specification plans the built size and gives the cause: the level-2 and level-3
column state of both wavelet engines is held in registers (212,480 um2), and the first synthesis
found the units larger than the estimate. The memory test adds 671 cells.

## Status

Closed: specification and interface (`doc/`), bit-exact model, full RTL with the memory test,
the self-checking bench (12 runs, all passing) with its bound interface checks, the memory test
bench against 24 injected faults, the unit benches, coverage (99.6% lines, 98.8% branches),
mutants (27 of 30 over all modules, 18 of 20 in control logic, and a proof for each survivor
with the gaps listed below), equivalence of the placed and the routed netlist with the RTL,
equivalence with release 1.0 while the memory test is held off, placement, clock tree, routing,
GDS, a whole sign-off in both modes (`func` and `shift`) with SIGNOFF PASS and no pending row,
the IR drop with the chip grid's feed points at the workload's and the memory test's power,
capture timed at 115 MHz, and the hand-off views with their checks. The Liberty models agree
with the flat block in hold within 0.2 ps at both corners. The block is flat, so there is no
hierarchy to time across.

Open, or shown only in part:

- The write-back queue's mutant is proved harmless only while the queue holds at most three
  words. An assertion checks that bound in every four-state bench run, and no proof covers it.
  The step from the units' proofs to the whole inverse engine for two other survivors is argued
  in `doc/verification.rst`, not proved.
- The survivor that flips a row bit of bank 3 is proved harmless for the bank. The step to the
  block is argued from the RTL, and its premise (every bank read finds a row written since
  reset) is an assertion checked in the four-state runs, not a proof.
- Sign-off's `rtl` check leaves 252 of 40,224 compare points (the multiplies and squares of the
  blend and both stabilizers) to random cycles. Every one lies in the cone of an output or
  memory input that the project's equivalence proof covers (`make compare-point-cones`), but
  that proof reads the RTL through the synthesis tool's front end alone.
- The proof against release 1.0 reads both designs through the same front end, and a difference
  that shows only late after reset runs into its 600 s budget and fails without a trace.
- The memory test's fault runs place each fault kind at one site of each memory type, in the
  project's memory models. The test does not cover the functional address, data and enable
  paths into the memories, and scan does not cover the logic that reads the memories in capture
  (`doc/integration.rst`).
- Sign-off's power analysis reads the memories' enables as independent, which leaves out about
  9 mW of the memory test's power (an estimate by hand, about 85 mW in all,
  `runs/2026-12-25-memory-test-power.rst`).
- The kit states current-density limits for 105 C only, so the current density is not shown at
  the 125 C corner. The via limits follow the technology LEF's reading, 28 times stricter than
  the process specification's on Via1 to Via4. The currents come from the typical corner.
- The IR drop holds for the assumed chip grid (TopMetal2 straps of 10 um every 200 um for each
  net, `doc/floorplan.rst`).
- The register arrivals spread over 0.189 ns routed at the slow corner (own clock report). The
  tree is balanced on wire values fitted to sign-off's extraction, and the fit cannot price
  the leaf clock nets apart from the signal nets, since the router ignores a separate clock
  value (`runs/2026-12-25-wire-calibration.rst`).
- Capture at 115 MHz is timed by the project's own run, not by sign-off.
- The block is not filled, and sign-off's density item was not run.
- The Liberty models' early input loads are fitted to the `sg13g2_buf_4` driver of the port
  limits. With a stronger driver on the long west input wires they read hold up to 0.022 ns
  better than the flat block (`runs/2026-12-25-timing-models.rst`, on the release 1.0 layout).
- The locked size limit plans 62,000 cells, which is neither the requirements' estimate nor the
  specification's planned size. The block passes it.

## Using it

You need the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts' platform views
(`$FLOW_HOME`), Python 3.11, Verilator 5, Yosys with `read_slang`, OpenROAD, KLayout, SymbiYosys,
the project's synthesis, layout, simulation and equivalence tools (see `tools/README.rst`), and
the `signoff` command, which is the project's sign-off. The checkout needs its whole history,
because the proof against release 1.0 reads that release's RTL from commit `b0e6715`.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's tests, checks that the committed bench cases regenerate unchanged, runs the
unit benches and latencies, the mutant proofs, the proof that the RTL with the memory test held
off equals release 1.0, every bench run in four states with assertions, the memory test against
every injected fault, each own check against its bad input, the sign-off bench, coverage and
mutants, and the flow through placement with its equivalence proof and the early sign-off.

Other targets:

| target | result |
|---|---|
| `make synth` | netlist and cell report by unit in `build/synth/` |
| `make place` | floorplan, scan swap, power grid and placement in `build/flow/` |
| `make gds` | clock tree, routing, ECO, final views and `build/flow/final.gds` |
| `make check-final` | the own checks on the routed layout |
| `make path-groups` | worst setup and hold path of each timing group, modes `func` and `shift` and the capture case, at slow and fast, on sign-off's parasitics |
| `make signoff-classes` | count and worst figure of each violation class of the whole sign-off run |
| `make signoff` | the whole sign-off run and the own checks, the memory test's power, the final netlist's equivalence, the timing groups, the violation classes, the four-state and memory fault runs and the proof against release 1.0; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make memory-test-power` | power, IR drop and current density of the memory test beside the workload's |
| `make memory-faults` | the memory test against every injected fault kind in every memory |
| `make equivalence-frozen` | equivalence of the RTL, `mbist_run` held low, with release 1.0's RTL at every output and memory input pin |
| `make check-current-density` | current density of every supply segment of the last sign-off run |
| `make supply-feed` | rewrite the chip grid's feed points in `signoff/xdn.toml` after the grid changes |
| `make wire-fit` | fit the placement estimate's wire values to sign-off's extraction of the last layout |
| `make compare-point-cones` | the output or memory input behind each compare point that sign-off leaves to random cycles |
| `make equivalence-final` | equivalence of the routed netlist with the RTL |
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
| `tb/`, `tests/` | top-level bench, memory test bench, project memory models, unit benches, bench cases and the own checks' bad cases |
| `constraints/` | one SDC per mode, and one for the capture case of scan |
| `flow/` | layout stages as OpenROAD Tcl |
| `scripts/` | own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | table of runs and a record of each run that decided something |
