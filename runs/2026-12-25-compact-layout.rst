======================================
Compact derivative: closing the layout
======================================

``xdn_compact`` puts the netlist of release 1.1 into a die of 2,175.36 x 1,447.74 um
(3,149,356 um2), 12% below ``xdn``. The plan expected four places to bind. This record shows each,
from three runs of ``make CONFIG=xdn_compact gds`` on the same netlist (53,307 cells at synthesis)
and the sign-off of the third:

===========  ==================================================================================
run          change
===========  ==================================================================================
first        outline and 2.8 um TopMetal1 straps only, routed repair of ``xdn`` (commit ``d28982d``)
second       compare loads behind buffers, repair on sign-off's extraction, hold margin 0.05 ns
third        as the second, with setup repaired to 0.6 ns before routing (commit ``9ee4690``)
===========  ==================================================================================

The floorplan gave the outline and the channel that ``doc/floorplan.rst`` derives, with a starting
utilization of 64.14% and a core aspect ratio of 1.505. ``make CONFIG=xdn_compact check-floorplan``
passed on each run::

   Floorplan: die 2175.36 x 1447.74 um, core 2156.16 x 1432.62 um, utilization 64.14%
   Floorplan: channel 672.84 um for 764790 um2 at 54.5%, bands 185.22 um
   PASS starting utilization: 64.14% against 64.1% +- 0.5 (cells 1188274 um2, macros 792943 um2)
   PASS spine: 100.64 um between u_coef_mem/u_bank0/u_macro and u_coef_mem/u_bank1/u_macro

Vertical routing
================

``make CONFIG=xdn_compact vertical-tracks`` on the placed layout of the third run finds no free
vertical track over the banks on Metal2 or Metal4. The banks' supply pins fill the gaps that their
Metal4 obstruction leaves, so the plan's figure of about 540 Metal4 tracks over each bank does not
hold. The spine and slivers still hold 1,127 free tracks a layer for each bank row::

   PASS lower bank row: 191 crossing nets on 2254 free vertical tracks, ratio 0.085
   PASS upper bank row: 112 crossing nets on 2254 free vertical tracks, ratio 0.050
   Spine: 113 crossing and 216 entering nets on 234 tracks left by the router's layer adjustments, ratio 1.406 (not judged)

The first run's trial route at placement had one gcell edge of Metal2 one track over the reduced
capacity, in the spine just above the lower bank row, with free real tracks. Its routed global route
ended with 8 edges 9 tracks over, in the same place. The second and third runs, with the compare
buffers in the row above the lower banks, have 8 edges 9 tracks over at placement and this final
global route congestion (third run, ``6_route.log``)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          203118         86639           42.65%             0 /  2 / 19
   Metal3          364561        155982           42.79%             2 /  0 /  6
   Metal4          492112        134770           27.39%             0 /  1 /  4
   [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
   Routing: detailed route with 0 violations

The overflow lies against the capacity left by the layer adjustments (0.65 on Metal2), every edge
has free real tracks, and detailed routing ends clean. It comes from the nets that end beside the
lower banks and crowd the spine's mouth, not from a shortage of crossing tracks. The spine
therefore stays 100 um, and the bank mux's longest wire stays near 779 um against 820 um in
``xdn``. The derivative's first global-route congestion map, of the first run's placement, shows
the spine between the lower banks as the hottest place. It was drawn again from commit ``d28982d``,
whose placement repeats exactly (``make CONFIG=xdn_compact place pictures``):

.. image:: 2026-12-25-compact-congestion-first.png

The third run's map has the row of compare buffers along the banks' pin edges and the same hot
spine mouth:

.. image:: 2026-12-25-compact-congestion-third.png

Supply current density
======================

The TopMetal1 straps are 2.8 um wide, so each rail's via stack under a strap holds 7 cuts instead of
5. At the workload's currents of the third run's sign-off (62.3 mW) the worst stack carries 8.48 uA
a cut (``make CONFIG=xdn_compact check-current-density``)::

   Via4       VDD     13762     0.05937    7 cuts    0.00848   0.0144 mA/cut   0.587  via4_5_2800_440_1_7_410_410 at (1119.400, 366.660) (LEF limit)
   PASS current density: worst ratio 0.587 on Via4

The same stack current over 5 cuts would give about 0.82. The plan's 1.03 assumed that every
stack's current rises with the cells' local density, and the worst stack's current came out at
0.0594 mA against 0.062 mA in release 1.1.

Bank read path
==============

Each bank read bit's compare gate sits behind its own buffer beside the pin from the second run on.
``make CONFIG=xdn_compact read-paths`` times the paths from the 256 bank read pins at slow on
sign-off's extraction:

===================================  ==============  ===============  ==========================
run                                  functional      memory test      hold cells in final layout
===================================  ==============  ===============  ==========================
``xdn`` release 1.1                  +0.578 ns       +0.609 ns        2,328 (1,999 at the top)
first, no compare buffers            +0.665 ns       +0.483 ns        192 at the top
second, compare buffers              +0.476 ns       +0.367 ns        487 at the top
third, setup repaired to 0.6 ns      +0.669 ns       +0.523 ns        953 (556 at the top)
===================================  ==============  ===============  ==========================

In the second run the repair stopped at its 0.05 ns margin and left the read data on a chain of 1x
buffers and inverters (``sg13g2_buf_1`` with 0.086 pF and 0.55 ns of slew in the first run's worst
path). After routing, only the bank read paths lay below 0.7 ns, so the third run repairs setup to
0.6 ns after the tree and on the global routes, which upsized exactly those paths. Its worst
functional read path ends at ``u_coef_mem/inv_rdata[26]``, 0.091 ns better than release 1.1, and the
block's worst setup path, +0.523 ns, is a memory test compare path.

Routed repair on sign-off's extraction
======================================

The third run's repair (``flow/eco_signoff.tcl``) had sign-off extract the routed layout and found it
clean at once, so the final layout is the routed one and the repair added no cell::

   capacitance: median 1.0840, tenth 1.0285, ninetieth 1.1240 over 28470 nets
   capacitance: median 0.8517, tenth 0.8081, ninetieth 0.8831 over 28470 nets
   ECO: round 1, sign-off's parasitics, setup 0.523 ns, hold 0.055 ns, 0 limit violations, 0 antenna violations
   ECO: round 1 is clean on a fresh sign-off extraction

The two lines give the per-net ratio of sign-off's capacitance to the flow's at slow and at fast,
measured on this layout. The load nearest its limit is ``u_dwt_fwd/u_line_buffer/u_macro/A_DOUT[16]``
on sign-off's figures, 10 fF under its 64 fF.

The repair path was tried on the same routed layout with the hold floor raised to 0.08 ns
(``ECO_HOLD_FLOOR=0.08``, in a scratch build folder). Round 1 inserted hold buffers on sign-off's
parasitics and routed 3,213 nets again. It timed them on the flow's extraction scaled by the
measured ratios, and a fresh sign-off extraction in round 2 agreed within 3 ps:

==============================================  ==========  ==========
figure                                          setup       hold
==============================================  ==========  ==========
round 1, before the repair, sign-off's          +0.523 ns   +0.055 ns
round 1, after, re-routed nets scaled           +0.536 ns   +0.109 ns
round 2, fresh sign-off extraction              +0.539 ns   +0.110 ns
==============================================  ==========  ==========

A first try of that trial priced each via of the flow's extraction near 2 ohm, where sign-off and
the technology LEF give 20 ohm, and its resistance ratio read 4.65. The repair now extracts with the
LEF's cut resistance, and the ratio reads 1.005.

The hold margin before routing is 0.05 ns, and the routed repair aims for 0.02 ns on sign-off's
figures. The final layout holds 953 hold cells against 2,328 in release 1.1, whose routed repair
added 1,731 on the flow's extraction to reach its 0.1 ns margin. The counts are of the components
named ``hold<N>`` in the final DEF, at the top and inside every module (``make hold-cells``), and
each equals the sum of the repairs' insertion counts in the stage logs. This record first gave
556 and 1,999, which counted only the cells at the top and left out those that the repair put
inside the memory wrappers. The first and second runs' layouts were not kept, so their counts
stay those of the top alone. The 367 hold buffers of ``2026-12-25-routed-clock-skew.rst`` belong
to a layout of the release 1.0 RTL and were not counted again.

Not run
=======

The first run's layout was not signed off in full, only its slack, electrical, clock, power and IR
checks. The spine was not widened in any run, so the effect of a wider spine on the bank reads in
this outline is not measured.
