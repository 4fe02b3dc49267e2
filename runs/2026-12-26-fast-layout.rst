Layout of the 130 MHz grade
===========================

These runs took the grade ``xdn_fast`` from the trial placement of the released RTL
(``runs/2026-12-26-fast-trial.rst``) to a routed layout that sign-off passes. Each ran
``make CONFIG=xdn_fast`` at 8 threads in the working build, on the commit that the table gives or
the one before it. The global column is the repaired global route. Setup is at the slow corner with 5% OCV and 0.26 ns of uncertainty, at
7.692 ns. Placement has ideal clocks, and the routed repair and the figure after it are on
sign-off's own extraction.

==========================================  ==========  =========  =========  ========  ========  ===
run                                         placement   tree       global     overflow  routed    DRC
==========================================  ==========  =========  =========  ========  ========  ===
ports and banks registered, blend at 4      -0.326      +0.016     +0.052     10        -0.024    0
all grade RTL, memories 0.8 ns early        -0.194      -0.434     -1.199     1,558     no route
rst_n bound timed from the tree's arrival   -0.195      +0.326     +0.246     1,854     +0.292    0
root bits copied for the stage-5 products   -0.203      +0.266     +0.189     0         +0.240    0
pins of xdn, root bit 11 in stage 4         -0.197      -0.053     +0.158     14        +0.249    0
sign-off run, commit ``9dc8983``            -0.178      +0.029     +0.207     16        +0.277    0
==========================================  ==========  =========  =========  ========  ========  ===

Every placement after the first is within the 5% of the period (-0.385 ns) that routing waits
for, and its failing endpoints are the memory test's compare from the banks' read pins, which
the early memory clock of the tree recovers.

Memory clock
------------

With the ports and the bank capture registers in place, the memory test's compare from a bank's
read pins into its sticky flops missed by 0.024 ns on sign-off's parasitics in every repair
round, with the memories clocked 0.5 ns ahead of the registers. The path is the macro's read
delay of 6.76 ns, five gates and the scan flop's setup of 0.36 ns, and no repair can shorten it.
Paths into the memories keep about 4 ns of setup at 7.692 ns, so the grade clocks its memories
0.8 ns ahead of the mean register arrival (``flow/xdn_fast.tcl``).

Reset distribution
------------------

With the whole grade RTL the tree's repair ended at -0.434 ns, on rst_n's bound of one period in
``shift``. The bound counts from rst_n's input delay, which is the mean clock arrival of 2.25 ns
once the tree is built and zero before it. Placement had therefore strung the reset nets into
chains of up to 40 buffers, 5.2 ns from the reset multiplexer to the last reset pin. A trial that
took the chains out after the tree did not serve: the repair refused to remove 1,533 of the
3,322 buffers, and the bound still missed by 0.252 ns. The placement
now sets the bound 2.4 ns short of the period in ``shift``, as it stands once the tree is built
(``reset_bound_lead``), and the tree's repair ended at +0.326 ns with 1.305 ns to spare on the
bound. Sign-off times the bound from the committed constraints, unchanged.

Fanout and stage balance
------------------------

The first routed layout had one pipeline register over the limit of 24 loads:
``u_stabilizer/stab_s4_root[1]`` drove 25, a row of a stage-5 product beside the next root bits.
The products now read a copy of the root bits, and the worst register drives 20. Its sign-off
run gave a stage-slack spread of 0.966 ns, with stabilizer stage 4 at 1.463 ns and blend stage 4
at 0.497 ns. Stage 4 now resolves root bit 11 as well, which stage 5 did before, and the next
layout's spread was 0.709 ns on the flow's extraction.

Pins
----

That sign-off run also failed the drop-in check: each of the 68 signal pins of the grade's
abstract stood elsewhere than in that of ``xdn``, because the pin placer chose its own places
within the sides. The grade's floorplan now places every pin as release 1.1 has it, from
``flow/xdn_pins.tcl``, which ``scripts/pin_placement.py`` writes from the final DEF of ``xdn``
(``make pin-placement`` writes it again and compares). The next layout passed the check: the
outline, all 68 signal pins and the 30 VDD and 31 VSS strap centre lines equal, with the straps
2.8 um wide instead of 2.2 um.

Congestion
----------

The whole grade RTL routed with up to 1,854 tracks of global-route overflow over the reduced
layer capacity, at the upper banks' read pins by the spine and in the blend, and every gcell
edge kept free tracks. Detailed routing ended with no violation each time. The later layouts had
0 and 14 tracks of overflow.

Sign-off run
------------

``make signoff-fast THREADS=10 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran on commit ``9dc8983``
in the working build, emptied first, from synthesis to the last own check in 75 minutes. The
sign-off run took 50 minutes, of which DRC took 48, and ended in ``SIGNOFF PASS xdn_fast: 29
passed; not applicable: frozen, rebuilt, levels, faults, record``. ``record`` is not applicable in
a run that writes the figures; the figures went into ``runs/signoff.csv`` in commit ``51e625b``.
Sign-off's figures:

.. code-block:: text

   setup, func, slow      +0.281 ns  u_coef_mem/u_bank2/u_macro/A_DOUT[24] to its sticky compare flop
   setup, shift, slow     +1.586 ns  rst_n recovery
   hold, slow / fast      +0.082 / +0.043 ns
   synthesis cells        55,516 (13,510 registers)
   utilization            61.7% after routing, 58.34% at the start
   power, typical         77.1 mW, IR drop 0.076%
   wire length            4.228 m, 555,247 vias, DRC 0
   coverage               99.5% of lines, 98.2% of branches
   mutants                29 of 30, 17 of 20 in control logic

The own checks after it all passed:

=====================================  =========================================================
check                                  result
=====================================  =========================================================
floorplan, final DEF                   starting utilization 58.34% against 58.2% +- 0.5, channel
                                       761.22 um for 759.49 um needed, 8 chains of 1,688 to 1,689
stage-slack spread, sign-off's slow    0.782 ns (blend stage 4 at 0.639 ns, stabilizer stage 7
parasitics                             at 1.421 ns)
pipeline fanout                        at most 22 leaf loads (``stab_s2_root[2]``)
scan shift                             2,062 bits through 8 chains, no mismatch
clock report, slow / fast              mean 1.853 / 0.801 ns, spread 0.206 / 0.091 ns, memories
                                       0.59 to 0.71 / 0.25 to 0.31 ns ahead of the mean
TopMetal2                              no shape
memory test power and IR               92.94 mW; VDD 0.067%, VSS 0.077%
current density, 105 C, 130 MHz        0.553 on the workload, 0.550 in the memory test (Via4)
read paths                             functional +0.613 ns, memory test +0.277 ns
placed and final netlist against RTL   equivalent
compare point cones                    223 undecided registers, each in the cone of an output
                                       or memory input
hold cells                             107
four-state runs                        12 of 12
memory faults                          36 of 36 caught with exactly their fail bit
unit benches, latency                  stabilizer 7 cycles, blend 5 cycles
handshake                              3 of 3 at each grade
drop-in against ``xdn``                outline, 68 signal pins, 30 VDD and 31 VSS centre lines
                                       equal; straps 2.2 -> 2.8 um
=====================================  =========================================================

``make views-fast`` then wrote the grade's hand-off views in ``build/xdn_fast/handoff`` in
35 seconds, and their checks passed, the timing models within 0.010 ns of the flat block at both
corners. ``make CONFIG=xdn_fast picture-cells picture-routed`` drew the two pictures of this
record, ``2026-12-26-fast-cells.png`` (standard cells and macros) and
``2026-12-26-fast-routed.png`` (with the wires); both have the same bytes as those drawn from the
run before it.

.. image:: 2026-12-26-fast-cells.png
   :width: 600
