# Chilcotin-XDN

Chilcotin-XDN is the recursive wavelet-domain X-ray video denoiser of a cardiac imaging
processor, hardened as one flat IHP SG13G2 block, `xdn`, at 115 MHz. It denoises 64 x 64 tiles
of a 1024 x 1024 detector at 30 frames/s, received as 80 x 80 windows over AXI4-Stream, by
blending each wavelet coefficient toward the motion-compensated previous frame. A built-in
March C- test checks its six SRAM macros at speed. `xdn_compact` is a derivative with the same
RTL, macros, ports, modes and clock in a die 12% smaller.

![Routed layout of xdn, release 1.1](runs/2026-12-25-routed-1.1.png)

The picture of `xdn_compact` will be added when its layout is closed.

Release 1.1 of `xdn` is commit `fb709fe`. From a clean checkout, `make signoff` on that commit
ended in SIGNOFF PASS and every project check passed on the same layout
(`runs/2026-12-25-release-1.1.rst`). The repository keeps no tags. To mark the releases:

    git tag -a v1.0 b0e6715 -m "xdn release 1.0"
    git tag -a v1.1 fb709fe -m "xdn release 1.1"

`xdn_compact` is not signed off. Its layout is being closed, and the miss stands in `tb/pending`.

## Targets and results

The `xdn` figures are from the release 1.1 run (`runs/2026-12-25-release-1.1.rst`), each by the
check named. `xdn_compact` has the limits of `xdn` where its column gives none.

| target | `xdn` limit | `xdn` 1.1 | check | `xdn_compact` |
|---|---|---|---|---|
| setup, `func`, slow, 5% OCV | 8.695 ns, slack >= 0 | +0.578 ns | sign-off `slack` | open |
| hold, slow and fast | slack >= 0 | +0.349, +0.116 ns | sign-off `slack` | open |
| setup, `shift` | slack >= 0 | +1.541 ns | sign-off `slack` | open |
| tile interval | <= 13,200 cycles | 12,803 | bench `workload` | open |
| memory test | 10,245 cycles, 24 faults caught | 10,245, 24 of 24 | bench `memory_test`, `make memory-faults` | open |
| `mbist_run` low | equal to release 1.0 | equivalent | `make equivalence-frozen` | open |
| die area | <= 3,581,325 um2 | 3,581,324 um2 | sign-off `goals` | <= 3,150,000 um2, open |
| outline | frozen | 2,316.48 x 1,546.02 um | `check_floorplan.py` | 2,175.36 x 1,447.74 um, open |
| starting utilization | 56% +- 0.5 | 56.33% | `check_floorplan.py` | 64.1% +- 0.5, open |
| aspect ratio | 1.5:1 | 1.501 | `check_floorplan.py` | open |
| latency, stabilizer and blend | <= 10, <= 8 cycles | 6, 4 | `measure_latency.py` | open |
| stage-slack spread | <= 1.0 ns | 0.376 ns | `stage_slack.py` | open |
| pipeline fanout | <= 24 | 21 | `pipeline_fanout.py` | open |
| layers | Metal1-Metal5, no TopMetal2 | met | sign-off `routing`, `check_topmetal2.py` | open |
| IR drop | <= 3% a rail | 0.104% | sign-off `ir`, `make memory-test-power` | open |
| current density, 105 C | ratio <= 1 | 0.859 | `check_current_density.py` | open |
| memory clock pins | within 10 ps | within 0.1 ps | `clock_report.py` | open |
| DRC, LVS | clean | 0, pass | sign-off `drc`, `lvs` | open |
| scan shift, 8 chains | every bit | 2,058 bits | `scan_shift.py` | open |
| size | 53,301 cells planned, 62,000 locked | 53,301 | sign-off `size` | open |

IR drop and current density are the worst of the workload and the memory test.

## Status

Closed for `xdn`: specification, model, RTL with the memory test, the locked testbench (12 runs)
and memory fault runs, coverage and mutants, equivalence, layout, sign-off in modes `func` and
`shift`, capture timing and the hand-off views with their checks.

Open: the layout of `xdn_compact`. For `xdn`, kept as released: the setup lost on the bank read
path, the ECO's margins on the router's extraction, proofs that rest on assertions, the
untested functional paths into the memories, the unfilled block and the assumed chip grid.
Every open item and its detail is in `doc/integration.rst`, section Known limitations and open
items.

## Using it

You need the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts' platform views
(`$FLOW_HOME`), Python 3.11, Verilator 5, Yosys with `read_slang`, OpenROAD, KLayout,
SymbiYosys, the synthesis, layout, simulation and equivalence tools in `tools/README.rst`, and
the `signoff` command, which is the project's sign-off. Clone the whole history, because the
proof against release 1.0 reads its RTL from commit `b0e6715` and `make release-compare` builds
release 1.1 from commit `fb709fe`.

The test command, which CI runs, is

    make test

| target | result |
|---|---|
| `make synth`, `make place`, `make gds` | netlist, placement, routed GDS in `build/` |
| `make signoff` | the whole sign-off and the project's checks on the layout |
| `make views` | hand-off views in `build/handoff/`, and their checks |
| `make memory-test-power`, `make memory-faults` | the memory test's power and IR drop, and its fault runs |
| `make checks-bad` | every project check against its bad input |
| `make release-compare` | release 1.1 rebuilt in `build/release/`, its final DEF compared byte for byte with that of `make gds` and its GDS by a layout XOR |

`CONFIG=xdn_compact` builds the derivative into `build/xdn_compact/` and signs it off with
`signoff/xdn_compact.toml`, for example `make CONFIG=xdn_compact gds`. The checks and their
targets are described in `doc/verification.rst`.
