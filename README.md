# Chilcotin-XDN

Chilcotin-XDN is the recursive wavelet-domain X-ray video denoiser of a cardiac imaging
processor, hardened as one flat IHP SG13G2 block. It denoises 64 x 64 tiles of a 1024 x 1024
detector at 30 frames/s, received as 80 x 80 windows over AXI4-Stream, by blending each wavelet
coefficient toward the motion-compensated previous frame. A built-in March C- test checks its six
SRAM macros at speed.

Two layouts ship, with the same ports, pins, outline and supply strap centre lines, and the same
function, trailer bit 8, SATURATED, included:

- `xdn_eco1` (release 1.3), 115 MHz: `xdn` as released in 1.1 with SATURATED added by an ECO on its
  routed database (`eco/saturated.patch`).
- `xdn_fast_eco1` (release 1.5), 130 MHz: the grade `xdn_fast` of release 1.4 (the same RTL built
  with the define `XDN_GRADE_FAST`) laid out again with 1,032 spare cells as `xdn_fast_spares`, and
  given SATURATED by a metal-only ECO on those spares (`eco/saturated_fast.patch`). No cell is
  added, moved or resized, and the base layers and every mask from Metal4 up are those of the
  spare base (`doc/integration.rst`, section Spare cells and the 130 MHz ECO).

`xdn` (release 1.1), `xdn_compact` (release 1.2, a die 12% smaller) and `xdn_fast` (release 1.4,
without SATURATED) still build as released.

<img src="runs/2026-12-26-fast-eco-cells.png" width="480" alt="Routed layout of xdn_fast_eco1: six SRAM macros and the standard cells between them">

The routed layout of `xdn_fast_eco1`, standard cells and macros without wires
(`make CONFIG=xdn_fast_eco1 picture-cells`).

## Targets and results

All figures are from the release 1.5 run of commit `562734b`, one clean clone with an empty build
folder (`runs/2026-12-26-release-1.5.rst`). Those of `xdn_eco1` equal its release 1.3 and 1.4 runs.
Both blocks have the limits of `xdn` at their own period.

| target | limit | `xdn_eco1`, 8.695 ns | `xdn_fast_eco1`, 7.692 ns | check |
|---|---|---|---|---|
| setup, `func`, slow, 5% OCV, 0.26 ns | slack >= 0 | +0.575 ns | +0.384 ns | sign-off `slack` |
| hold, slow / fast | slack >= 0 | +0.349 / +0.116 ns | +0.147 / +0.063 ns | sign-off `slack` |
| `shift`, setup and `rst_n` bound | slack >= 0 | +1.539 ns | +0.381 ns | sign-off `slack` |
| tile interval | <= 13,200 cycles | 12,803 | 12,803 | bench `workload` |
| memory test | 10,245 cycles | 10,245 | 10,245 | bench `memory_test` |
| SATURATED | set for a saturating tile | ECO bench, 15 runs | ECO bench, 15 runs | sign-off `bench` |
| latency, stabilizer / blend | <= 10 / <= 8 cycles | 6 / 4 | 7 / 5 | `measure_latency.py` |
| stage-slack spread | <= 1.0 ns | 0.867 ns | 0.873 ns, new registers included | `stage_slack.py` |
| pipeline fanout | <= 24 loads | 21 | 22 | `pipeline_fanout.py` |
| layers | Metal1-Metal5, no TopMetal2 | met | met | sign-off `routing`, `check_topmetal2.py` |
| IR drop, workload / memory test | <= 3% a rail | 0.104% / 0.085% | 0.078% / 0.079% | sign-off `ir`, `make memory-test-power` |
| current density, 105 C | ratio <= 1 | 0.859 | 0.559 | `check_current_density.py` |
| power, typical, workload | none | 62.3 mW | 78.9 mW | sign-off `power` |
| DRC, LVS | clean | 0, pass | 0, pass | sign-off `drc`, `lvs` |
| scan, 8 chains at 25 MHz | every bit shifts | 2,057 bits | 2,062 bits | `scan_shift.py` |
| drop-in | outline, pins, strap lines of `xdn` | as frozen | outline, 68 pins, 61 strap lines equal | `check_dropin.py` |
| ECO: cells added, removed, moved, resized | 0 at 130 MHz | 20, 0, 0, 0 | 0, 0, 0, 0 | sign-off `frozen`, `goals` |
| ECO: masks from Metal4 up | unchanged at 130 MHz | not held | unchanged: Metal4, Via4, Metal5, TopVia1, TopMetal1 | sign-off `frozen` |
| ECO: nets routed again | <= 100 / <= 70 | 75 | 64 | sign-off `goals` |
| mutants, all / control | >= 26 of 30 / >= 14 of 20 | 27 / 18 | 29 / 17 | sign-off `mutants` |
| size | <= 62,000 cells | 53,481 | 55,151 | sign-off `size` |

## Status

Closed: in the release 1.5 run, from one clean clone of `562734b` with an empty build folder,
`xdn_fast_spares`, `xdn_fast_eco1`, `xdn`, `xdn_compact` and `xdn_eco1` each ended in SIGNOFF
PASS, and every project check of each layout passed, with the drop-in check against `xdn` for the
two 130 MHz layouts. The ECO at 130 MHz uses 29 of the 1,032 spare cells, adds, removes, moves or
resizes no cell, and changes only Metal1 to Metal3 and Via1 to Via2: sign-off's frozen check kept
placement, base layers, clock tree and the masks from Metal4 up. Its netlist is proved equal to the
synthesized patched RTL (sign-off) and, with the plan's ties, to the base from reset (`make
CONFIG=xdn_fast_eco1 equivalence-eco`), and the ECO bench of release 1.3 passes on it. `make
release-compare` rebuilt releases 1.1 to 1.4 from their commits, and each final DEF equals the
current build byte for byte. `make views` wrote the hand-off views of `xdn_eco1`, `xdn_compact`
and `xdn_fast_eco1`, and all their checks passed. CI passed in 6.6 minutes on an idle machine.

Open, each with its detail in `doc/integration.rst`, section Known limitations and open items:
the grade keeps `s_axis_tready` low one cycle longer than `xdn` after a window that TLAST cut
short, a miss against the interface document's aim of the same acceptance rules cycle for cycle;
the grade's retried beat and input queue rest on argued steps and an assumed source; the stage-slack
spread of `xdn_eco1`, 0.867 ns, stays as released (design review J5). For the ECO at 130 MHz: no
bench run tests the depth of the set pipeline, which rests on the proofs; the proof of the final
netlist gives no answer, rather than a difference, on its failing case; the floorplan check's spare
items have no bad case; the ECO's route check waives the shorts of a tap to its own net, which
sign-off's DRC then judges clean; and `rst_n`'s bound in `shift` keeps +0.381 ns, against +1.586 ns
without spares, because the reset tree reaches the spare flops. The items of `xdn` on proofs,
memory paths, fill, the chip grid and current density at 105 C hold for every configuration.

## Using it

You need the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts' platform views
(`$FLOW_HOME`), Python 3.11, Verilator 5, Yosys with `read_slang`, OpenROAD, KLayout,
SymbiYosys, the synthesis, layout, simulation and equivalence tools in `tools/README.rst`, and
the `signoff` command, which is the project's sign-off. Clone the whole history: the proofs and
`make release-compare` read releases 1.0 to 1.4 from their commits.

The test command, which CI runs, is

    make test

CI runs the model, the unit benches and proofs, the equivalence of `rtl/` with releases 1.0 and
1.1, the memory faults, each check against its bad input, the bench and coverage of `xdn` and the
ECO's model and cases. For `xdn_fast` it runs the bench and coverage, the four-state runs, the
memory faults, the placement with its floorplan and fanout checks, the proof of the placed netlist
and the early sign-off. `make test` writes the cases first, because the benches read them, and then
runs the other parts side by side in build folders of their own, `TEST_JOBS` at a time (8 by
default). A failing part fails the run, and make names it at the end of the log. CI leaves the
routed layouts, whole sign-off runs and mutants of `xdn` and `xdn_eco1`, with the four-state runs
of `xdn` and the ECO's bench and four-state runs, to `make signoff`, and those of `xdn_compact` to
`make signoff-compact`. It leaves the grade's routed layout and mutants, the layout with spare
cells `xdn_fast_spares` and the grade's ECO on it, with that ECO's bench and four-state runs, to
`make signoff-fast`, the views to `make views` and the byte comparison with the releases to
`make release-compare`. For a fresh clone of the release 1.5 commit `562734b` with an empty HOME, on an idle
machine, CI passed in 6.6 minutes (395 s).

| target | result |
|---|---|
| `make signoff` | `xdn` and `xdn_eco1` built and signed off, each with the project's checks of its layout |
| `make signoff-compact` | the same for `xdn_compact` |
| `make signoff-fast` | the same for `xdn_fast_spares` and then `xdn_fast_eco1`, each with the drop-in check against `xdn`, and the ECO's bench, four-state runs and proofs |
| `make views` | hand-off views of `xdn_eco1`, `xdn_compact` and `xdn_fast_eco1`, and their checks |
| `make release-compare` | releases 1.1 to 1.4 rebuilt from their commits, final DEFs compared byte for byte and GDS by layout XOR |
| `make CONFIG=xdn_fast failing-paths` | the failing and near endpoints grouped by unit and class |
| `make pin-placement` | the grade's pin places written again from the final DEF of `xdn` and compared |
| `make checks-bad` | every project check against its bad input |

`doc/` holds the specification, interface, microarchitecture, floorplan, verification guide,
integration notes (with every open item) and design review; `runs/README.rst` lists the runs.
The repository keeps no tags. To mark the releases:

    git tag -a v1.0 b0e6715 -m "xdn release 1.0"
    git tag -a v1.1 fb709fe -m "xdn release 1.1"
    git tag -a v1.2 50847d6 -m "xdn release 1.2"
    git tag -a v1.3 4eb80a6 -m "xdn_eco1 release 1.3"
    git tag -a v1.4 51e625b -m "xdn_fast release 1.4"
    git tag -a v1.5 562734b -m "xdn_fast_eco1 release 1.5"
