=======================
Floorplan and clocking
=======================

``xdn`` is one flat block in IHP SG13G2 with six SRAM macros. The four coefficient banks sit
in two rows around a horizontal channel that holds the logic between them, and the two line
buffers sit on the bottom and top edges beside a vertical spine. The input stream enters on
the west side of the bottom band and the output stream leaves on the east side of the top
band. The layout scripts in ``flow/`` build it from the synthesized netlist and find every
macro, port and flop by query. Their settings are in ``flow/settings.tcl``.

.. code-block:: text

   +----------------------------------------------------------------------+
   | top band: inverse level 1, inverse stabilizer, axis_out              |
   |                                   [inverse 2P, R0, pins down]        |  east: m_axis_*
   |    +----------------------+ spine +----------------------+           |
   |    | bank 2 (R0, down)    |       | bank 3 (R0, down)    |           |
   |    +----------------------+       +----------------------+           |
   |    channel: bank muxes, write-back queue, blend, curve,              |
   |    noise estimator, level-2/3 lifting of both engines                |
   |    +----------------------+       +----------------------+           |
   |    | bank 0 (MX, up)      |       | bank 1 (MX, up)      |           |
   |    +----------------------+       +----------------------+           |
   | bottom band: axis_in, stabilizer, forward level 1                    |
   |          [forward 2P, MX, pins up]                                   |
   +----------------------------------------------------------------------+
   west edge (low): s_axis_*       south edge (spine to right): clk, rst_n, scan_*

Outline
=======

The outline is frozen. It was sized at RTL freeze for a starting utilization of 56% with a core
1.5 times as wide as it is tall, at 32 curve entries, and ``flow/settings.tcl`` holds it as
``die_width`` and ``die_height``:

===============================  ==========================================
figure                           value
===============================  ==========================================
die                              2,316.48 x 1,546.02 um (3.581 mm2)
core                             2,297.28 x 1,530.90 um (3.517 mm2)
core margins                     9.6 um left and right, 7.56 um bottom and top
===============================  ==========================================

Starting utilization is the area of the netlist that enters the floorplan, with every flop
counted at the area of its scan cell, plus the macros, over the core area. The outline came from
that figure as follows:

.. code-block:: text

   A_core = (A_cells + A_macros) / 0.56
   W      = sqrt(1.5 x A_core), rounded to the site width (0.48 um)
   H      = A_core / W, rounded to the row height (3.78 um)
   die    = core + 9.6 um on the left and right, 7.56 um on the bottom and top

A_macros is 792,943 um2 (four 512x64 banks of 784.48 x 191.34 um and two 256x32 line buffers
of 702.83 x 136.97 um). A_cells is the cell area of the synthesized netlist with every flop
but the two reset-synchronizer flops taken at its scan twin's area, because the scan swap
comes after the floorplan. For the frozen RTL the floorplan step prints:

===============================  ==========================================
figure                           value
===============================  ==========================================
A_cells                          995,073 um2
A_cells with scan flops          1,177,326 um2
starting utilization             56.02%
placed utilization               57.83%
channel                          756.00 um, for 759,281 um2 of cells
bands                            192.78 um
===============================  ==========================================

The floorplan step now lays the core inside the frozen die and prints the netlist's starting
utilization. ``scripts/check_floorplan.py`` fails if the die of the floorplan or of the placed
design differs from the frozen outline, or if the starting utilization lies more than half a
point from 56%. The step also stops if the netlist's gain curve does not hold 12 x 32 flops, or
if the core falls off the site grid.

Macros
======

=====================================  ==========  ==============  ===========================
instance                               macro       orientation     place
=====================================  ==========  ==============  ===========================
``u_coef_mem/u_bank0/u_macro``         1P 512x64   MX, pins up     lower row, left of spine
``u_coef_mem/u_bank1/u_macro``         1P 512x64   MX, pins up     lower row, right of spine
``u_coef_mem/u_bank2/u_macro``         1P 512x64   R0, pins down   upper row, left of spine
``u_coef_mem/u_bank3/u_macro``         1P 512x64   R0, pins down   upper row, right of spine
``u_dwt_fwd/u_line_buffer/u_macro``    2P 256x32   MX, pins up     bottom edge, right edge in
                                                                   line with bank 0's
``u_dwt_inv/u_line_buffer/u_macro``    2P 256x32   R0, pins down   top edge, left edge in
                                                                   line with bank 3's
=====================================  ==========  ==============  ===========================

The script reads each macro's signal pins from its LEF and picks R0 or MX so that the pins
face the channel. All four banks then face one horizontal channel, and every bank's read data
reaches the bank mux without crossing a macro. The banks stand on either side of a 100 um
spine at the centre of the core. The macros block Metal1 to Metal4, so vertical signals cross
the bank rows only through the spine and the side slivers, and Metal5 crosses the macros
horizontally. The forward engine sends its words up the spine and the inverse engine takes
them down it, so each line buffer sits beside the spine at its own edge. Every macro has a
10 um halo, and the rows under the halos are cut.

Channel
=======

The channel holds the instances under ``u_blend``, ``u_gain_curve``, ``u_noise_est``,
``u_coef_mem``, and the level-2 and level-3 units of ``u_dwt_fwd`` and ``u_dwt_inv``. It is
made tall enough to hold their cells at the density of the whole free core:

.. code-block:: text

   d_free    = A_cells / (W x H - sum over macros of (w + 20 um) x (h + 20 um))
   h_channel = A_channel / (W x d_free) + 2 x 10 um, rounded up to a row
   h_band    = (H - 2 x 191.34 um - h_channel) / 2, rounded down to a row

A_channel counts flops at scan-cell area as A_cells does. The script stops if W is less than
two bank widths, the spine and four halos, or if the bands come out negative. The level-2/3
column state of both engines is in registers and lies in the channel, so the channel is far
taller than the 260 um of the plan.

Cells are spread at uniform density, and the channel has no partial placement blockage. The
placer counts a partially blocked share as lost area, so a density limit in the channel pushed
its logic into the spine, whose Metal2 then overflowed. The floorplan check holds the placed
density of the channel within 10 points of the rest of the core.

The reference read is the one path that crosses the channel. A bank's read data appear about
6.45 ns after the clock at the slow corner. Of the 8.435 ns that remain after the setup
uncertainty, the 5% derate on that access takes another 0.32 ns, which leaves about 1.6 ns for
the pin buffer, the wire, the 4:1 mux and the capture register's setup. The mux of bit i serves
four pins that are 884 um apart across the spine and h_channel apart across the channel, so its
longest wire is at least (884 um + h_channel) / 2, or about 820 um at the channel above. The
first placement met this path with 0.645 ns of slack on estimated wires.

Pins
====

=====  =================================  =======  =============================================
side   ports                              layer    span
=====  =================================  =======  =============================================
west   ``s_axis_*``                       Metal3   core bottom to the top of the bottom band
east   ``m_axis_*``                       Metal3   bottom of the top band to the core top
south  ``clk``, ``rst_n``, ``scan_en``,   Metal2   left edge of the spine to the right edge of
       ``test_mode``, ``scan_in``,                 banks 1 and 3, clear of the forward line
       ``scan_out``                                buffer
=====  =================================  =======  =============================================

Signals are routed on Metal2 to Metal5. Metal1 carries only the cells' own wiring and the
rails. Nothing is drawn on TopMetal2, which stays with the chip.

Power grid
==========

``flow/pdn.tcl`` builds one grid for VDD and VSS:

==============  =================  =========  ========================================================
layer           use                width      pitch
==============  =================  =========  ========================================================
Metal1          rails on the rows  0.44 um    every row
Metal5          core straps        1.6 um     75.6 um, midway between two rails, joined to TopMetal1
TopMetal1       vertical straps    2.2 um     75.6 um, offset 13.6 um, joined to the rails and Metal5
Metal5          macro straps       1.6 um     20 um over each SRAM, joined to its Metal4 supply pins
                                              and to TopMetal1
==============  =================  =========  ========================================================

The TopMetal1 straps are the block's supply pins. The grid departs from the plan in how the
core Metal5 straps connect. Metal5 runs parallel to the Metal1 rails, so the straps cannot join
the rails directly and reach them only through the TopMetal1 straps. The rails are joined to
TopMetal1 by via stacks where the straps cross them, and each Metal5 strap lies half a row
above a row edge, midway between a VDD and a VSS rail, clear of those stacks. The core straps
stop short of the macros, where the macro grid takes over. The run record
``runs/2026-12-25-metal5-straps.rst`` gives the details. The strap pitch follows the TopMetal1
pitch. The grid and the placement both run ``check_power_grid`` on VDD and VSS, and placement
stops on any supply pin without a net. Static IR drop must stay within 3% per rail.

The macro straps stand 20 um apart because the memory test draws about three times the
workload's memory power. At a pitch of 40 um the Via4 stacks into the supply pins of banks 2 and
3 carried 1.15 times the technology LEF's cut limit at the memory test's currents
(``runs/2026-12-25-memory-test-power.rst``). Halving the pitch doubles the crossings of each
supply pin.

Supply feed
-----------

The chip feeds the block only where its own TopMetal2 straps cross the block's TopMetal1
straps, so sign-off's IR analysis is fed at those crossings and nowhere else. The block assumes
this chip grid over it:

=========================  =====================================================================
chip grid                  assumed value
=========================  =====================================================================
layer and direction        TopMetal2, horizontal, across the block's vertical TopMetal1 straps
strap width                10 um
pitch of each net          200 um, VDD and VSS alternating every 100 um
first VDD strap            50 um above the die's lower edge, first VSS strap 150 um above it
gap between straps         90 um, well beyond the 5 um that rule TM2.bR asks between straps
                           wider than 5 um running side by side for over 50 um
=========================  =====================================================================

A 10 um strap carries 160 mA at TopMetal2's 16 mA per um, three times the block's whole
supply current of about 52 mA, so one strap of each net could feed the block. A 200 um pitch keeps the chip's
TopMetal2 nine-tenths free for its own routing and still crosses every TopMetal1 strap seven or
eight times along the block's height. ``scripts/supply_feed.py`` computes the crossings from the
final DEF's straps (240 points on VDD and 217 on VSS) and writes them into ``signoff/xdn.toml``
as the ``[power]`` sources. ``make signoff`` first checks that the points there still match the
layout (``make check-supply-feed``), and ``make supply-feed`` rewrites them after the grid
changes.

With this feed, sign-off gives a static drop of 0.069% (0.83 mV) on VDD and 0.104% (1.25 mV) on
VSS at the workload's 62.2 mW, and 0.073% and 0.085% at the memory test's 75.9 mW (release 1.1
run of ``make signoff``, ``runs/2026-12-25-release-1.1.rst``). Fed along the
whole length of every strap, the same layout gave 0.090% (sign-off of commit ``63de96f``).
Almost all of the drop lies in the rails and via stacks below TopMetal1, so the feed points
change it little.

Current density
---------------

Sign-off's IR-drop analysis writes the current of every grid segment of VDD and VSS, and
``make check-current-density`` (part of ``make check-final``) holds each one to the kit's DC
limit. A wire segment takes its width from the shapes that hold its two ends: the special
wires and via metal of the final DEF, and the supply pins of the cells and memories placed
from their LEF views, since the rails run through the cells' own Metal1 pins. A shape's width
is its shorter side. The widest shape that holds both ends sets the segment's width, and where
no one shape does, the narrower end does. A via takes the sum of the currents of its segments,
shared equally over its cuts. The check fails on any segment or via over its limit and on any
segment that no shape holds.

The limit is the stricter of the SG13G2 Process Specification (section 2.15, Maximum Current
Densities) and the DCCURRENTDENSITY values of the technology LEF:

================  ======================================  ===============================================
layer             limit                                   from
================  ======================================  ===============================================
Metal1            1.0 mA per um of width                  both, and the LEF alone below 0.36 um, where
                                                          the specification allows 0.36 mA
Metal2 to Metal5  2.0 mA per um of width                  both, and the LEF alone below 0.3 um, where
                                                          the specification allows 0.6 mA
TopMetal1         15 mA per um of width                   both
Via1 to Via4      0.4 mA per um2 of cut (14.4 uA a cut)   LEF, where the specification allows 0.4 mA a cut
TopVia1           1.4 mA per um2 of cut (0.247 mA a cut)  LEF, where the specification allows 1.4 mA a cut
================  ======================================  ===============================================

Note that the two documents disagree on the cut layers. The LEF repeats the specification's
figures per cut, but LEF reads a cut layer's density per square micron of cut area, which is
28 times stricter on the 0.19 um cuts of Via1 to Via4 and 5.7 times stricter on the 0.42 um
cuts of TopVia1. The check takes the stricter reading. The specification's figures hold for
11 years at 105 C, and the kit gives no rule for a hotter junction. A ratio below 1 therefore
shows that the grid meets the limits at 105 C, not at the 125 C corner. Note also that the
currents come from sign-off's power analysis at its typical corner, so they leave out the
extra leakage of a hot die.

With the feed points above, the worst segments at the workload's currents in the release 1.1
run are:

================  ==========================================  =======
layer             worst                                       ratio
================  ==========================================  =======
Metal1            0.137 mA/um in a 0.26 um cell supply pin    0.137
Metal4            0.036 mA/um in a line buffer's supply pin   0.018
Metal5            0.050 mA/um in a 1.6 um strap               0.025
TopMetal1         0.278 mA/um in a 2.2 um strap               0.019
Via1 to Via4      12.4 uA a cut in a 5-cut rail stack of VSS  0.859
TopVia1           0.071 mA a cut in a 2-cut stack of VSS      0.287
================  ==========================================  =======

At the memory test's currents the worst ratio is 0.701, on the same kind of rail stack, and the
memories' own supply vias stay below it (``make memory-test-power``).

Clock
=====

There is one clock, ``clk``, with a period of 8.695 ns (115.01 MHz) in mode ``func`` and 40 ns
in mode ``shift``. Clock gates are the ``sg13g2_slgcp_1`` cells that the RTL instantiates
through ``clock_gate``, with ``scan_en`` on their test enable, so every gate is open in shift.
Synthesis and placement may not add gates of their own. Placement is timed with an ideal clock.
``flow/cts.tcl`` builds the tree from ``sg13g2_buf`` and ``sg13g2_inv`` cells of sizes 4 to 16,
with leaf clusters of 8 sinks, buffers at most 250 um apart and a skew bound of 0.15 ns, and
hangs the six memories' clock pins on tree nets that reach them 0.5 ns ahead of the registers at
the slow corner (``runs/2026-12-25-clock-tree.rst``). Each memory pin pair is driven by an
``sg13g2_buf_8`` that stands beside the tree net's nearest pin, so the long wire to the memory does
not load the tree net. The tree is balanced on estimated wires, whose values per length are fitted
for each corner to sign-off's extraction (``flow/settings.tcl``). On the layout of the 1.1 RTL the
registers' arrivals spread over 0.129 ns on the built tree and 0.168 ns once routed at the slow
corner, and over 0.082 ns and 0.068 ns at the fast corner (``runs/2026-12-25-wire-calibration.rst``).

Reset
=====

``rst_n`` is asserted asynchronously and released through the two flops of ``u_reset_sync``.
Its path from the pin is bounded to one clock period (``set_max_delay 8.695`` without clock
latency) and has no hold check, because the synchronizer resolves a release that lands in the
hold window. In ``test_mode`` the synchronizer is bypassed and ``rst_n`` drives every reset pin.
The tester changes it only while the clock is stopped, so in mode ``shift`` the same bound
applies.

Scan
====

Every flop except the two synchronizer flops is scanned, in eight chains from ``scan_in[i]``
to ``scan_out[i]``. ``flow/scan.tcl`` swaps each flop for its scan twin after the floorplan and
ties its scan enable to ``scan_en``. The swap runs before the power grid, because the stock
scan commands fail on this kit once the grid is built. ``flow/scan_stitch.tcl`` then orders
the chains after a first placement for wire length. It sorts the flops from west to east,
cuts them into eight strips of equal count, and runs each chain up one half of its strip and
down the other, so that both ends lie near the south edge. The chains are paired with the scan
ports from west to east and differ in length by one flop at most. Placement then runs again
for timing with the chains in. Repair sees ``scan_en`` free of case analysis, so it gets a
buffer tree.

Timing budgets
==============

=======  ========  ===========  ============  ===========  ==========  ==========
mode     period    input delay  output delay  uncertainty  derate      corners
=======  ========  ===========  ============  ===========  ==========  ==========
func     8.695 ns  3.5 ns       4.3 ns        0.26 ns      5% early    setup slow,
                                              setup,       and late    hold slow
                                              0.05 ns                  and fast
                                              hold
shift    40 ns     10 ns        10 ns         as func      as func     as func
=======  ========  ===========  ============  ===========  ==========  ==========

Port delays are counted from the mean clock arrival at the block's registers, so they stay
valid once a clock tree has latency. Minimum delays are 0. Inputs are driven by
``sg13g2_buf_4`` and outputs carry 20 fF. The 3.5 ns input delay assumes the tile DMA beside
the block, and the 4.3 ns output delay the write-back DMA across the die. The slow corner is
1.08 V and 125 C, and the fast corner 1.32 V and -40 C (-55 C for the SRAMs). In ``func``,
``scan_en`` and ``test_mode`` are held at 0, and in ``shift`` at 1.

The block is flat, with no hardened partition inside it, so flat timing across a hierarchy
does not apply.

Compact derivative
==================

``xdn_compact`` is the same netlist in an outline 12% smaller, built with ``make CONFIG=xdn_compact``
into ``build/xdn_compact``. The layout scripts are those of ``xdn``. ``flow/xdn_compact.tcl`` is read
after ``flow/settings.tcl`` and sets only what differs, so every flow change for the derivative is
selected by the configuration and ``xdn`` builds the final DEF of release 1.1 unchanged.

Outline
-------

The outline is frozen from the first floorplan. The macros and their halos keep their 907,000 um2,
so the whole cut comes out of the cell area:

===============================  ========================================  ========================================
figure                           ``xdn``                                   ``xdn_compact``
===============================  ========================================  ========================================
die                              2,316.48 x 1,546.02 um (3,581,324 um2)    2,175.36 x 1,447.74 um (3,149,356 um2)
core, same margins               2,297.28 x 1,530.90 um                    2,156.16 x 1,432.62 um, 4,492 sites by
                                                                           379 rows
starting utilization             56.33%, checked at 56% +- 0.5             64.14%, checked at 64.1% +- 0.5
aspect ratio of the core         1.501                                     1.505
free core outside macros, halos  2,609,905 um2                             2,181,957 um2
free density at the start        45.5%                                     54.5%
channel                          752.22 um                                 672.84 um
bands                            196.56 um                                 185.22 um
width beside two banks           728 um                                    587 um, of which 100.64 um spine
===============================  ========================================  ========================================

The die keeps the 1.5:1 core and the core margins of ``xdn``. Its width and height are whole
numbers of sites and rows, 4,492 x 0.48 um and 379 x 3.78 um inside 9.6 um and 7.56 um margins,
and its area lies 644 um2 below the goal of 3,150,000 um2. The floorplan step derives the
channel and bands from the netlist as for ``xdn``, and the floorplan check holds the die and a
starting utilization of 64.1% +- 0.5 (``make CONFIG=xdn_compact check-floorplan``). The bad
cases in ``tests/cases/utilization_bad`` show it failing a utilization off the target of each
configuration and the outline of ``xdn`` taken as the derivative's.

Spine and vertical tracks
-------------------------

The banks' LEF obstructs Metal1 and Metal3 in full. On Metal4 the obstruction leaves 3.33 um gaps
between its columns, but the banks' supply pins stand in those gaps, so no vertical track crosses a
bank on Metal2 or Metal4. Vertical wires cross a bank row only in the spine and the two side slivers.
``make vertical-tracks`` counts, from the LEF and the placed DEF, the tracks free over the full
height of each bank row and the signal nets whose pins lie both above and below it:

=============================  ==============  ==============
bank row                       lower           upper
=============================  ==============  ==============
free tracks, Metal2 + Metal4   2 x 1,127       2 x 1,127
of them in the spine           2 x 195         2 x 195
crossing nets                  191             112
ratio                          0.085           0.050
=============================  ==============  ==============

The supply via stacks under the TopMetal1 straps take about 95 tracks a layer out of the 587 um.
Crossing nets are few, so the spine keeps the 100 um of ``xdn``. The bank mux's longest wire,
half of the bank width, the spine and the channel, is then about 779 um against 820 um in ``xdn``.
The global route does leave a few gcell edges over the reduced capacity of Metal2 in the spine
just above the lower bank row, where 113 crossing nets and 216 nets that end beside the banks
share 234 tracks after the router's layer adjustment. Every such edge has free real tracks, and
detailed routing ends without a violation, so the spine was not widened
(``runs/2026-12-25-compact-layout.rst``).

Bank read path
--------------

Each bank read bit drives the bank mux and, since release 1.1, one compare gate of the memory
test. In the derivative that gate hangs on a buffer of its own (``sg13g2_buf_2``), which
``flow/read_split.tcl`` inserts before placement on the first full row outside the bank's halo,
under the read pin, and fixes there. The functional net then carries one short stub to that
buffer, and the compare logic is placed behind it. After routing only the bank read paths,
functional and memory test, lie below 0.7 ns of setup, so the derivative repairs setup to 0.6 ns
after the clock tree and on the global routes, which upsizes exactly those paths.

Power grid
----------

The grid is that of ``xdn`` with TopMetal1 straps 2.8 um wide instead of 2.2 um, at the same
75.6 um pitch. The cut raises the cells' local density by about a fifth, and with it the current
in each rail's Via1 to Via4 stack under a TopMetal1 strap, to an estimated 1.03 of the cut limit
with 2.2 um straps. A 0.44 um rail holds one column of cuts, so the stack can only grow along the
strap. At 2.8 um it holds 7 cuts instead of 5, at the cost of one or two more Metal2 and Metal4
tracks per strap. The feed points of the assumed chip grid are written for the derivative's
straps into ``signoff/xdn_compact.toml``. A later trial build with 2.2 um straps measured a worst
ratio of 0.823 on the workload, so the estimate of 1.03 was pessimistic and the wider straps keep
margin only (``runs/2026-12-26-compact-2p2-straps.rst``).

Routed repair
-------------

The routed repair of ``xdn`` works on the flow's extraction and keeps a 15% load margin and a
0.1 ns hold margin for the difference to sign-off's. The derivative repairs on sign-off's own
extraction instead (``flow/eco_signoff.tcl``). Each round has sign-off extract the current layout
at both corners and judges setup, hold, slew, load, fanout and antennas on those parasitics, with
no margin. A clean round ends the repair, and its layout becomes the final one. Otherwise the round
repairs, with a hold target of 0.02 ns, and routes the touched nets again. Those nets then have only
the flow's extraction, so the round times them on it scaled to sign-off's, by ratios that it
measures on the same layout: the ninetieth percentile of the per-net capacitance ratio at the slow
corner, the tenth at the fast corner, and the median resistance ratio. The next round extracts
afresh. The hold margin before routing is halved to 0.05 ns.

Spare cells
===========

``xdn_fast_spares`` is the 130 MHz grade laid out again with spare cells, so that a later change of
its function can be made in the metal masks alone. Its RTL, constraints, outline, pins, macros and
power grid are those of ``xdn_fast``. ``flow/spares.tcl`` adds the spares after the first global
placement, before the scan chains are stitched, and ``flow/xdn_fast_spares.tcl`` holds their
settings. ``xdn_fast`` itself keeps the layout of release 1.4 without spares.

Grid
----

The islands lie on a regular grid over the core. The script divides the core by the pitch aim of
300 by 250 um (``spare_pitch``) in whole numbers, which rounds down, and spreads the islands evenly:

.. code-block:: text

   columns = floor(2,297.28 um / 300 um) = 7,   cell width  = 2,297.28 um / 7 = 328.2 um
   rows    = floor(1,530.90 um / 250 um) = 6,   cell height = 1,530.90 um / 6 = 255.2 um

Each of the 42 grid islands is named after its row and column from the lower left corner
(``r0c0`` to ``r5c6``). Its cells are split into three groups of about equal width, and each group
is placed at legal sites of the free row nearest the centre of the grid cell, inside that cell. An
island whose centre falls on a macro or its halo therefore moves to the free rows beside it, such
as the strips beside the line buffers. The spares are placed FIRM, so the later placement steps
work around them.

Island contents
---------------

The mix covers what the release 1.3 ECO needed (9 flops, 10 gates and one buffer) in cell types
onto which ``scripts/eco_spares.py`` can decompose the synthesized cones:

==========================  ===============  =================================================
cell                        per grid island  use
==========================  ===============  =================================================
``sg13g2_sdfrbp_1``         4                new register, a scan flop with reset like the
                                             block's other scanned registers
``sg13g2_nand2_1``          2                any function, and the AND-OR cells
                                             (``a22o``, ``a221oi``) as NAND trees
``sg13g2_nor2_1``           2                any function, ``nor2b``, ``nor3`` and the last
                                             stage of ``a221oi``
``sg13g2_inv_1``            2                polarity, and ``nand2b`` or ``nor2b``
``sg13g2_and2_1``           1                ``a21o`` as AND2 and OR2, wide ANDs
``sg13g2_or2_1``            1                the OR of a patch into a released next state
``sg13g2_mux2_1``           1                hold loop of a register that needs an enable,
                                             because the clock tree is frozen
``sg13g2_xor2_1``,          1 each           compares and parity
``sg13g2_xnor2_1``
``sg13g2_a21oi_1``,         1 each           small AND-OR and OR-AND cones in one cell
``sg13g2_o21ai_1``
``sg13g2_buf_2``            1                drive of a long new net
``sg13g2_dlygate4sd3_1``    1                hold repair of a new path
``sg13g2_tielo``            5                ties, see below
==========================  ===============  =================================================

A flop island holds 8 ``sg13g2_sdfrbp_1``, 2 ``sg13g2_buf_2`` and 2 ``sg13g2_tielo``.

Ties
----

Every spare input is tied low, the flops at their D pin. A grid island has 33 such inputs. The
library's fanout limit of 8 holds on tie cells too, and sign-off's electrical check reads it, so
each tie cell drives at most 8 inputs (``spare_tie_loads``). A grid island therefore takes 5 tie
cells and a flop island, with its 10 inputs, 2. Each tie net is named ``spare_<island>_low<n>``.
The gates and tie cells are marked dont_touch, so no repair step resizes, buffers or removes them.
The flops are not, because the clock tree builder stops on a flop that it may not touch.

Flop islands
------------

Two islands of flops sit where late changes of the data path are likeliest. Each is anchored at the
mean place of its unit's cells after the first global placement and placed inside a box of one
grid cell around that point:

========  ================================================  ==============================
island    beside                                            anchor in the development run
========  ================================================  ==============================
``stab``  the 17 registers ``u_stabilizer/stab_s7_*``       (519.3, 703.7) um
``tile``  the 348 cells of ``u_tile_ctrl/*`` and            (890.0, 1052.8) um
          ``u_axis_out/m_axis_t*``
========  ================================================  ==============================

Connection
----------

Every spare flop is connected before the clock and reset trees are built, so that both trees are
built and balanced with them and an ECO edits neither:

================  =========================================================================
pin               net
================  =========================================================================
``CLK``           ``clk``, the ungated clock
``RESET_B``       ``core_rst_n``, the root of the stabilizer's reset
``SCE``           ``scan_en``
``D``             a tie net of its island
``SCD``, ``Q``    the scan chain, stitched with the other flops
================  =========================================================================

The script finds the reset root by walking back from a register of the stabilizer's first stage
through the buffers that synthesis put on it. The block has a second synchronized reset, that of
the memory test, so the script stops unless the root comes from ``u_reset_sync``, directly or
through the test bypass multiplexer. The spare flops are then placed and stitched like the other
flops, so the eight chains still differ by at most one flop and a used spare keeps its place in its
chain.

Size and reach
--------------

``scripts/check_floorplan.py`` checks every island's mix, and reports the spares' count and area
beside the starting utilization and the largest distance from a standard cell to a grid island,
which must not exceed 250 um (``spare_reach``). From the development run of ``xdn_fast_spares``:

=============================================  ===============================================
figure                                         value
=============================================  ===============================================
islands                                        44, of which 42 on the grid and 2 of flops
spare cells                                    1,032 (42 x 24 + 2 x 12), 184 of them flops
spare area                                     20,524 um2, 0.58% of the core, 1.46% of the
                                               final cell area
largest distance from a cell to a grid island  191.5 um
scan flops                                     13,690 in 8 chains of 1,711 to 1,712
=============================================  ===============================================

The area is added after the floorplan, so the starting utilization of ``xdn_fast`` and its check
hold unchanged. The spare flops spread over the die lengthen the clock tree, which
``doc/integration.rst`` gives in section Spare cells and the 130 MHz ECO (release 1.5).
