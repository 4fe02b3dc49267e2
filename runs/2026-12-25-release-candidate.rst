==========================
Release candidate sign-off
==========================

``make signoff`` ran on commit ``7d3cb79``, on the layout of the frozen RTL, which is unchanged
since commit ``63de96f``. The locked limits had gained a goal on the die area (at most
3,581,325 um2), and the IR analysis was now fed only at the crossings of an assumed chip grid.
The run took 46 minutes at 6 jobs and ended in SIGNOFF PASS:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  ir           2 of 2 items passed, 1791 s
   PASS  drc          3 of 3 items passed, 2664 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS xdn: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals were ``bench_tile_cycles`` 12,803 (at most 13,200) and ``die_area_um2`` 3.5813e+06
(at most 3.5813e+06). The own checks that ``make signoff`` runs after sign-off all passed on the
same layout: floorplan, TopMetal2, pipeline fanout, scan shift, stage slack, clock report, current
density, the four-state runs and the unit benches.

Supply feed
===========

``scripts/supply_feed.py`` put 240 feed points on VDD and 217 on VSS, where TopMetal2 straps of
10 um every 200 um for each net would cross the block's TopMetal1 straps (``doc/floorplan.rst``
gives the reasons). The drop stayed far below the 3% limit, so the grid was left as it is:

=========  ==========================  ============================
rail       fed along every strap       fed at the crossings
=========  ==========================  ============================
VDD        0.059%, 0.71 mV             0.067%, 0.81 mV
VSS        0.090%, 1.08 mV             0.100%, 1.20 mV
=========  ==========================  ============================

``make check-current-density`` read the segment currents of this run. The worst segment is a
five-cut rail stack of VSS at (1157.20, 257.04), with 10.5 uA a cut on each of Via1 to Via4
against the technology LEF's 14.4 uA, a ratio of 0.728. TopVia1 reaches 0.534 beside a line
buffer and TopMetal1 0.018 next to a feed point. The kit states its limits at 105 C, so the check
shows the grid within them at 105 C and not at the 125 C corner.

Violation classes
=================

``make signoff-classes`` on the run's ``report.json``:

==================  =========  ==========================  =====================================================
class               count      worst                       where
==================  =========  ==========================  =====================================================
setup, func, slow   none       +0.784 ns                   ``u_noise_est/word_sum[0]`` to ``u_noise_est/sum[25]``
setup, shift, slow  none       +2.039 ns                   ``rst_n`` to a reset pin, recovery
hold, slow          none       +0.162 ns                   ``u_dwt_inv/u_inv_l1/inv_s4_high[12]`` to the inverse
                                                           line buffer's ``B_DIN[28]``
hold, fast          none       +0.048 ns                   ``u_coef_mem/queue_data[0][34]`` to bank 1's
                                                           ``A_DIN[34]``
slew                0          0.299 of 0.595 ns           bank 2's ``A_DIN[3]``, func, slow
capacitance         0          45.5 of 64 fF               forward line buffer's ``A_DOUT[21]``
fanout              0          8 of 8                      ``clkbuf_leaf_0_u_config_regs__0001_/X``
routing DRC         0                                      0 shorts, 0 open nets
sign-off DRC        0                                      862 deck rules
antenna             0
LVS                 0                                      0 opens, 0 shorts, 0 port faults
IR, VDD             none       0.067% of 3%                ``u_dwt_fwd/u_level1/_1276_``
IR, VSS             none       0.100% of 3%                ``clkbuf_16_22_0_clk``
current density     0          ratio 0.728                 Via1 to Via4 of a VSS rail stack
==================  =========  ==========================  =====================================================

Sign-off's report gives no count of violating paths, so "none" stands where the worst slack or
drop is within its limit. The class script fails on a report that lacks a section rather than
print a zero (``tests/cases/signoff_classes_bad``).

Timing groups
=============

``make path-groups`` timed the final DEF in the router's session, once for each mode at each
corner, with this run's own extracted parasitics. Worst slack of each group, in ns:

=======  =============  =============  ===============  =============
group    func setup     func hold      shift setup      shift hold
         slow / fast    slow / fast    slow / fast      slow / fast
=======  =============  =============  ===============  =============
in2reg   1.215 / 3.535  0.284 / 0.080  26.020 / 28.340  0.284 / 0.080
reg2reg  0.783 / 5.400  0.288 / 0.092  32.088 / 36.705  0.288 / 0.092
reg2mem  2.146 / 6.070  0.163 / 0.048  33.451 / 37.375  0.163 / 0.048
mem2reg  0.919 / 5.659  4.372 / 1.536  32.224 / 36.964  4.372 / 1.536
reg2out  2.200 / 3.418  0.445 / 0.146  27.805 / 29.023  0.445 / 0.146
reset    4.258 / 6.723  1.107 / 0.413  2.039 / 5.904    no path
=======  =============  =============  ===============  =============

The worst paths of the slow corner in ``func`` run from ``m_axis_tready`` to
``u_axis_out/m_axis_tdata[5]`` (in2reg), from ``u_noise_est/word_sum[0]`` to
``u_noise_est/sum[25]`` (reg2reg), from ``u_dwt_inv/u_fetch/inv_addr[0]`` to a bank's ``A_MEN``
(reg2mem), from bank 1's ``A_DOUT[0]`` to ``u_coef_mem/inv_rdata[0]`` (mem2reg), from
``u_axis_in/tready_q`` to ``s_axis_tready`` (reg2out), and from ``u_reset_sync/stage2_q`` to a
reset pin of the gain curve (reset). The worst hold at the fast corner is the coefficient
write-back into bank 1 (reg2mem), and the in2reg hold of 0.080 ns is ``scan_in[6]`` into a scan
input. Every group's worst path has the same ends as in sign-off's own per-endpoint tables. The
router reads 1 to 9 ps less on register and memory paths and 0.07 to 0.17 ns less on paths to
outputs, where it takes the reference register's early arrival for setup and its late arrival
for hold.

Shift setup slack
-----------------

The setup slack of mode ``shift``, 2.039 ns at a 40 ns period, is not a shift path. It is the
recovery check of the bound that ``constraints/shift.sdc`` puts on ``rst_n``:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_dwt_fwd/fwd_l1_s0_sample[12]$_DFF_PP0_
                                 0.0000    2.1408 ^ input external delay
                       0.2660    0.0032    6.3640 ^ u_dwt_fwd/fwd_l1_s0_sample[12]$_DFF_PP0_/RESET_B
                                 8.6950    8.6950   max_delay
                                -0.2923    8.4027   library recovery time
                                           2.0387   slack (MET)

With ``test_mode`` high, the synchronizer's bypass multiplexer connects ``rst_n`` to all 12,558
reset pins, and ``set_max_delay 8.695 -ignore_clock_latency`` bounds that tree to one functional
period whatever the shift clock. The 8.695 ns are spent as 2.141 ns of clock latency at the
budget's reference register, 4.223 ns from the pin through 26 buffers and the multiplexer, and
0.292 ns of recovery time, which leaves 2.039 ns. The input delay of ``rst_n`` is counted from
the reference register's clock pin, and ``-ignore_clock_latency`` does not remove that latency,
so the path pays the insertion delay at launch. That the slack equals sign-off's mean clock
latency (2.0388 ns) is a coincidence of the slow corner. At the typical corner the same path has
4.528 ns against a mean latency of 1.280 ns, and at the fast corner 5.904 ns against 0.862 ns.
The clocked shift paths have 26.020 ns or more.

Routed clock skew
=================

The register spread at the slow corner grows from 0.135 ns on the built tree to 0.237 ns routed,
and sign-off reads a skew of 0.225 ns. The trace and a routing trial are in
``2026-12-25-routed-clock-skew.rst``. The spread comes from the difference between the
estimated and the extracted loads of the tree, not from routing, so the tree was left as it is.

Mutants and compare points
==========================

The mutant draw of this run left the same three survivors as before (the level-3 flush, the
level-1 first step and the write-back queue's level shift, 27 of 30 and 18 of 20 caught).
``doc/verification.rst`` gives the proof for each survivor and the write-back queue's bound.

Sign-off's ``rtl`` check left 253 of 40,013 compare points to 64 random runs of 20,000 cycles,
the same registers as before. ``make compare-point-cones`` traced each of them to the first
output or memory input that it reaches: the blend's 84 registers to the coefficient banks'
``A_DIN``, the forward stabilizer's 61 to the forward line buffer's ``B_DIN``, and the inverse
stabilizer's 108 to ``m_axis_tdata``. The project's equivalence job proves every output and
every memory input of the placed netlist, and of the final netlist (``make equivalence-final``,
18 s), equal to the RTL with scan held off. Every one of the 253 cones is therefore covered by a
proof. That proof reads the RTL through the synthesis tool's own reference writer, so for these
cones the RTL is read by one front end only.

Not checked
===========

DRC and LVS treat the six memories as black boxes, sign-off's DRC did not check density, and the
router's check skips some LEF58_ENCLOSURE rules. The IR drop is static, at the workload's power
at the typical corner. The path groups leave out the clock-gate enables (4.346 ns setup and
0.750 ns hold, ``func``, slow).
