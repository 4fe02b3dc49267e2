# Chilcotin-XDN

Chilcotin-XDN is the recursive wavelet-domain X-ray video denoiser of a cardiac imaging
processor, hardened as one flat IHP SG13G2 block at 115 MHz. It denoises 64 x 64 tiles of a
1024 x 1024 detector at 30 frames/s, received as 80 x 80 windows over AXI4-Stream, by blending
each wavelet coefficient toward the motion-compensated previous frame. A built-in March C- test
checks its six SRAM macros at speed.

The block that ships from release 1.3 is `xdn_eco1`: the layout of `xdn` as released in 1.1,
with the trailer's status bit 8, SATURATED, added by an ECO on its routed database. The bit marks
a tile in which the stabilizer saturated a pixel, which the block did silently before
(`doc/specification.rst`, section Saturation flag). The change is the patch `eco/saturated.patch`,
applied to a copy of the sources in `build/xdn_eco1`. `xdn` itself still builds release 1.1's
final DEF byte for byte. `xdn_compact` (release 1.2) is a derivative of `xdn` in a die 12%
smaller, without SATURATED.

![The ECO on the routed layout of xdn, with its new cells and the nets routed again](runs/2026-12-26-eco-1.3.png)

## Targets and results of `xdn_eco1`

The figures are from the release 1.3 run of commit `4eb80a6`, a clean clone with an empty
build folder (`runs/2026-12-26-release-1.3.rst`). `xdn_eco1` has the limits of `xdn`, which its
sign-off configuration includes. Later commits change only documents and run records.

| target | limit | `xdn_eco1` | check |
|---|---|---|---|
| setup, `func`, slow, 5% OCV | 8.695 ns, slack >= 0 | +0.575 ns | sign-off `slack` |
| hold, slow and fast | slack >= 0 | +0.349, +0.116 ns | sign-off `slack` |
| `shift`, `rst_n` recovery | slack >= 0 | +1.539 ns | sign-off `slack` |
| tile interval | <= 13,200 cycles | 12,803 | bench `workload` |
| memory test | 10,245 cycles, 24 faults caught | 10,245, 24 of 24 | bench, `make memory-faults` (RTL of `xdn`) |
| frozen layout | ports, pins, outline, placement, clock tree of `xdn` | kept, 9 new flops excepted | sign-off `frozen` |
| ECO goals | 19 to 24 cells added, none moved, removed or resized, <= 100 nets | 20, 0, 0, 0, 75 | sign-off `goals` |
| equivalence | patched RTL; release with the new logic tied off | equivalent, equivalent | sign-off `equiv`, `make equivalence-eco` |
| die area, outline | <= 3,581,325 um2, 2,316.48 x 1,546.02 um | 3,581,324 um2, as frozen | sign-off `goals`, `check_floorplan.py` |
| latency, stabilizer and blend | <= 10, <= 8 cycles | 6, 4 | `measure_latency.py` |
| stage-slack spread | <= 1.0 ns | 0.867 ns | `stage_slack.py` |
| pipeline fanout | <= 24 | 21 | `pipeline_fanout.py` |
| layers | Metal1-Metal5, no TopMetal2 | met | sign-off `routing`, `check_topmetal2.py` |
| IR drop | <= 3% a rail | 0.104% | sign-off `ir`, `make memory-test-power` |
| current density, 105 C | ratio <= 1 | 0.859 | `check_current_density.py` |
| memory clock pins | within 10 ps | within 0.1 ps | `clock_report.py` |
| DRC, LVS | clean | 0, pass | sign-off `drc`, `lvs` |
| scan, 8 chains | lengths within one flop, every bit shifts | 1,578 to 1,579, 2,057 bits | `check_floorplan.py`, `scan_shift.py` |
| size | at most 62,000 cells, twice the estimate of 31,000 | 53,481 | sign-off `size` |

## Status

Signed off: `xdn_eco1`, `xdn` and `xdn_compact` each ended in SIGNOFF PASS, and every project
check passed on each layout. `xdn_compact` was signed off in a clean clone of `62d6b98`, whose
files for the derivative equal those of `4eb80a6`. `xdn` still builds release 1.1's final DEF byte for byte (`make
release-compare`), and the views of `xdn_eco1` and `xdn_compact` pass their checks. CI passed on
`4eb80a6` in 17.5 minutes on an idle machine.

Open: the ECO raised the stage-slack spread from 0.376 to 0.867 ns through its new saturation
register, which sits far from its data (within the limit, no repair tried). Three scan splices of
the ECO add about 6.6 mm of scan wire on functional outputs. One mutant of the new logic
survives, and it is argued harmless from an asserted premise, not proved. `xdn_eco1` keeps the
open items of `xdn`: the setup lost on the bank read path to the memory test, the routed
repair's margins on the router's extraction, proofs that rest on assertions, the untested
functional paths into the memories, the unfilled block and the assumed chip grid. The
derivative answers the first two. Every open item and its detail is in `doc/integration.rst`,
section Known limitations and open items.

## Using it

You need the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts' platform views
(`$FLOW_HOME`), Python 3.11, Verilator 5, Yosys with `read_slang`, OpenROAD, KLayout,
SymbiYosys, the synthesis, layout, simulation and equivalence tools in `tools/README.rst`, and
the `signoff` command, which is the project's sign-off. Clone the whole history, because the
proof against release 1.0 reads its RTL from commit `b0e6715` and `make release-compare` builds
release 1.1 from commit `fb709fe`.

The test command, which CI runs, is

    make test

CI applies the ECO's patch, writes its cases again and runs its bench and four-state runs, and it
builds `xdn` through placement. The layouts of `xdn_eco1` and `xdn_compact`, their sign-off, the
views and the comparison with release 1.1 are left to the targets below.

| target | result |
|---|---|
| `make gds` | `xdn` as released in 1.1, in `build/` |
| `make CONFIG=xdn_eco1 gds` | `xdn` brought up to date, then the ECO laid out on its routed database, in `build/xdn_eco1/` |
| `make signoff` | `xdn` and `xdn_eco1` rebuilt and signed off, each with the project's checks of its layout |
| `make signoff-compact` | the same for `xdn_compact`, in `build/xdn_compact/` |
| `make views` | hand-off views of `xdn_eco1` and `xdn_compact` in their `handoff/` folders, and their checks |
| `make release-compare` | releases 1.1, 1.2 and 1.3 rebuilt in `build/release/`, the final DEFs of `xdn`, `xdn_compact` and `xdn_eco1` compared byte for byte with theirs and the GDS files by a layout XOR |
| `make checks-bad` | every project check against its bad input |

The checks and their targets are described in `doc/verification.rst`, the ECO's method in
`doc/microarchitecture.rst` and `doc/integration.rst`, and the runs in `runs/README.rst`. The
repository keeps no tags. To mark the releases:

    git tag -a v1.0 b0e6715 -m "xdn release 1.0"
    git tag -a v1.1 fb709fe -m "xdn release 1.1"
    git tag -a v1.2 50847d6 -m "xdn release 1.2"
    git tag -a v1.3 4eb80a6 -m "xdn_eco1 release 1.3"
