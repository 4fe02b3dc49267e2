# Chilcotin-XDN

Chilcotin-XDN is the recursive wavelet-domain X-ray video denoiser of a cardiac imaging
processor, hardened as one flat IHP SG13G2 block, `xdn`, at 115 MHz. It denoises 64 x 64 tiles
of a 1024 x 1024 detector at 30 frames/s, received as 80 x 80 windows over AXI4-Stream, by
blending each wavelet coefficient toward the motion-compensated previous frame. A built-in
March C- test checks its six SRAM macros at speed. `xdn_compact` is a derivative with the same
RTL, macros, ports, modes and clock in a die 12% smaller. `xdn_eco1`, the block that ships from
release 1.3, is `xdn` with a status bit (SATURATED) added by an ECO on its routed layout
(`eco/`, `doc/specification.rst`).

![Routed layout of xdn, release 1.1](runs/2026-12-25-routed-1.1.png)

![Routed layout of xdn_compact](runs/2026-12-25-routed-compact.png)

Release 1.2 is commit `50847d6`. It adds `xdn_compact` and leaves `xdn` as released in 1.1
(commit `fb709fe`): `make release-compare` builds the final DEF of release 1.1 byte for byte and
XORs its GDS clean. From a clean checkout of `50847d6`, the sign-off of each configuration ended
in SIGNOFF PASS, and every project check passed (`runs/2026-12-25-release-1.2.rst`). Later commits
change no design, flow or layout file: they make `make release-compare` rebuild the current
`xdn` first, add a hold-cell count that corrects the release record's counts, record two trial
layouts of the derivative (2.2 um straps, 140 um spine; `runs/README.rst`), and change documents.
Both sign-offs ran again on commit `9687608` and ended in SIGNOFF PASS with the same figures.
The repository keeps no tags. To mark the releases:

    git tag -a v1.0 b0e6715 -m "xdn release 1.0"
    git tag -a v1.1 fb709fe -m "xdn release 1.1"
    git tag -a v1.2 50847d6 -m "xdn release 1.2"

## Targets and results

The `xdn` figures are from the release 1.1 run (`runs/2026-12-25-release-1.1.rst`), the
`xdn_compact` figures from the release 1.2 run. Both configurations have the same
limits except the die area and the starting utilization.

| target | limit | `xdn` 1.1 | `xdn_compact` | check |
|---|---|---|---|---|
| setup, `func`, slow, 5% OCV | 8.695 ns, slack >= 0 | +0.578 ns | +0.530 ns | sign-off `slack` |
| hold, slow and fast | slack >= 0 | +0.349, +0.116 ns | +0.187, +0.055 ns | sign-off `slack` |
| `shift`, `rst_n` recovery | slack >= 0 | +1.541 ns | +1.020 ns | sign-off `slack` |
| bank read path, functional | none | +0.578 ns | +0.669 ns | `make read-paths` |
| tile interval | <= 13,200 cycles | 12,803 | 12,803 | bench `workload` |
| memory test | 10,245 cycles, 24 faults caught | 10,245, 24 of 24 | 10,245, 24 of 24 | bench, `make memory-faults` |
| `mbist_run` low | equal to release 1.0 | equivalent | same RTL | `make equivalence-frozen` |
| die area | `xdn` <= 3,581,325, `xdn_compact` <= 3,150,000 um2 | 3,581,324 um2 | 3,149,356 um2 | sign-off `goals` |
| outline | frozen | 2,316.48 x 1,546.02 um | 2,175.36 x 1,447.74 um | `check_floorplan.py` |
| starting utilization | 56%, 64.1%, each +- 0.5 | 56.33% | 64.14% | `check_floorplan.py` |
| aspect ratio | 1.5:1 | 1.501 | 1.505 | `check_floorplan.py` |
| latency, stabilizer and blend | <= 10, <= 8 cycles | 6, 4 | 6, 4 | `measure_latency.py` |
| stage-slack spread | <= 1.0 ns | 0.376 ns | 0.531 ns | `stage_slack.py` |
| pipeline fanout | <= 24 | 21 | 21 | `pipeline_fanout.py` |
| layers | Metal1-Metal5, no TopMetal2 | met | met | sign-off `routing`, `check_topmetal2.py` |
| IR drop | <= 3% a rail | 0.104% | 0.112% | sign-off `ir`, `make memory-test-power` |
| current density, 105 C | ratio <= 1 | 0.859 | 0.587 | `check_current_density.py` |
| memory clock pins | within 10 ps | within 0.1 ps | within 0.1 ps | `clock_report.py` |
| DRC, LVS | clean | 0, pass | 0, pass | sign-off `drc`, `lvs` |
| scan shift, 8 chains | every bit | 2,058 bits | 2,058 bits | `scan_shift.py` |
| size | at most 62,000 cells, twice the estimate of 31,000 | 53,301 (planned size) | 53,301 | sign-off `size` |

IR drop and current density are the worst of the workload and the memory test. Both
configurations end in SIGNOFF PASS, and every project check passes on each layout.

## Status

Closed: specification, model, RTL with the memory test, the locked testbench (12 runs) and memory
fault runs, coverage and mutants, equivalence, the layouts of `xdn` and `xdn_compact`, sign-off of
both in modes `func` and `shift`, capture timing and the hand-off views of both with their checks.

Open, and kept in `xdn` as released: the setup lost on the bank read path when the memory test
joined it, the routed repair's margins on the router's extraction, proofs that rest on
assertions, the untested functional paths into the memories, the unfilled block and the assumed
chip grid. The derivative answers the first two with compare buffers at the bank read pins and a
routed repair on sign-off's own extraction. Every open item and its detail is in
`doc/integration.rst`, section Known limitations and open items.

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
| `make signoff` | `xdn` rebuilt, the ECO applied, and the whole sign-off and the project's checks on both layouts |
| `make signoff-compact` | the whole sign-off and the project's checks of `xdn_compact`, in `build/xdn_compact/` |
| `make views` | hand-off views of both configurations in `build/handoff/` and `build/xdn_compact/handoff/`, and their checks |
| `make memory-test-power`, `make memory-faults` | the memory test's power and IR drop, and its fault runs |
| `make checks-bad` | every project check against its bad input |
| `make release-compare` | release 1.1 rebuilt in `build/release/`, its final DEF compared byte for byte with that of `make gds` and its GDS by a layout XOR |

`CONFIG=xdn_compact` builds the derivative into `build/xdn_compact/` and signs it off with
`signoff/xdn_compact.toml`, for example `make CONFIG=xdn_compact gds`. The checks and their
targets are described in `doc/verification.rst`.
