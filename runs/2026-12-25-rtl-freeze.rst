==========
RTL freeze
==========

The RTL was frozen with the outline that a 56% starting utilization at 1.5:1 gives with 32 curve
entries. Two whole runs of ``make signoff`` followed, one with the outline pinned and one with the
last RTL change, and both gave SIGNOFF PASS.

Frozen outline
==============

Until then ``flow/floorplan.tcl`` sized the core from the netlist on every run. It now lays the
core inside a die fixed by ``die_width`` and ``die_height`` in ``flow/settings.tcl``, and
``scripts/check_floorplan.py`` fails when the floorplan or the final layout has another die (seen
on ``tests/cases/floorplan_bad``, whose die is 1,836.96 x 1,228.50 um).

==============================  =========================================
figure                          value
==============================  =========================================
die                             2,316.48 x 1,546.02 um, 3,581,324 um2
core                            2,297.28 x 1,530.90 um, 3,516,906 um2
starting utilization            56.02%
aspect ratio                    1.501
==============================  =========================================

These are the figures that the netlist had given the derived outline, so the layout did not move.
The first run (``make signoff`` on commit ``6d8b24c``) rebuilt the floorplan and every later stage
and gave the same routed figures as the run on ``89608a2``, to the last digit: setup +0.784 ns,
hold +0.048 ns, 59.47% routed utilization, 0 DRC markers. It ended in SIGNOFF PASS.

The routed stage-slack script now propagates the built clock tree, so the skew between stages
counts. On the same layout and parasitics the spread read 0.321 ns, against 0.435 ns with ideal
clocks.

Output FIFO flags
=================

The ``rtl`` check had passed only with a ``[[retimed]]`` entry for ``u_axis_out.fifo_last`` and
``trailer_active``. Synthesis neither moves nor merges these registers. It names entry i of the
unpacked array ``fifo_last [DEPTH]`` as ``fifo_last[i]``, and its D input loads when
``write_pointer`` is i. The check reads the RTL with the array packed, entry 0 as the top bit, so
the same name stood for entry 31 - i there, and ``trailer_active`` read the flags through that
pairing. Runs of ``signoff run --only rtl`` on the synthesized netlist (with an unplaced DEF)
showed it:

==========================================  ==========================================================
netlist and configuration                   ``rtl`` result
==========================================  ==========================================================
frozen RTL, no entry                        FAIL, 33 of 12,747 registers differ (``fifo_last[0..31]``,
                                            ``trailer_active``)
``fifo_last [DEPTH-1:0]``, no entry         PASS, 249 of 40,013 points on random cycles
==========================================  ==========================================================

``rtl/axis_out.sv`` now declares the flags with a descending range, so that bit i of the packed
array is entry i, and the entry is gone from ``signoff/xdn.toml``. This is the one RTL change
after the freeze, and it changes no function. The synthesized netlist came out identical, so the
layout was not rebuilt.

Tests
=====

The bench now holds ``s_axis_tready`` to the interface's acceptance rules where the stimulus alone
decides them, and ``curve_step`` gained a full-scale tile at an inverse noise level of 8. Three of
the eight survivors of the earlier draw are now caught. Two more are shown harmless by proofs
(``make proofs``), and three by written arguments (``doc/verification.rst``).

==============================  ==============  ==============
draw                            before          after
==============================  ==============  ==============
all modules                     26 of 30        27 of 30
control logic                   16 of 20        18 of 20
==============================  ==============  ==============

Second run
==========

``make signoff`` on commit ``63de96f`` synthesized the changed RTL, found the netlist unchanged
and ran the whole sign-off on the routed layout of the first run:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1749 s
           note: not a full proof: 253 of 40013 compare points rest on 20000 random cycles
           (u_blend.blend_s4_data[0], u_blend.blend_s4_data[10], u_blend.blend_s4_data[11] and 250 more)
   PASS  mutants      2 of 2 items passed, 1855 s
   PASS  drc          3 of 3 items passed, 2378 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS xdn: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FIGURE utilization_start_pct 56.02
   FIGURE utilization_placed_pct 59.47
   FIGURE aspect_ratio 1.501
   PASS no shape on TopMetal2 or TopVia2
   FIGURE pipeline_fanout_max 21
   scan shift: PASS
   FIGURE stage_slack_spread_ns 0.321
   FIGURE stabilizer_latency_cycles 6
   FIGURE blend_latency_cycles 4

Every figure of the layout and its timing is that of the first run. The four-state check passed
all 11 runs, and the unit benches passed.

==============================  ===================  ===================
figure                          first run, 6d8b24c   second run, 63de96f
==============================  ===================  ===================
setup slack, func, slow, ns     0.784                0.784
hold slack, fast, ns            0.048                0.048
IR drop, %                      0.090                0.090
power, mW                       62.9                 62.9
mutants, all modules            26 of 30             27 of 30
mutants, control logic          16 of 20             18 of 20
``rtl`` entries                 ``[[retimed]]``      none
stage-slack spread, ns          0.321                0.321
==============================  ===================  ===================

Not checked
===========

The arguments for three surviving mutants (the level-3 flush, the level-1 first step and the
write-back queue's level shift) rest on simulation and reasoning, not on a proof. No run has
shown that the write-back queue never holds four words.
