===========
Release 1.3
===========

Release 1.3 is commit ``4eb80a6``. The block that ships is ``xdn_eco1``: the routed layout of
``xdn`` as released in 1.1, with the trailer's status bit 8, SATURATED, added by an ECO on its
database. ``xdn`` and ``xdn_compact`` stay as released in 1.1 and 1.2.

The release was built from a clean clone of ``4eb80a6`` with an empty build folder, on 15 cores,
by these steps in turn: ``make gds`` and ``make CONFIG=xdn_eco1 gds``, then ``make signoff``
(``xdn`` and then ``xdn_eco1``, each sign-off with 6 jobs), then ``make views-eco`` and ``make
release-compare``. ``make signoff-compact`` and ``make views-compact`` ran in a second clean clone,
of commit ``62d6b98``, while the ECO was still being written, and before the release clone started
its sign-off. The commits from ``62d6b98`` to ``4eb80a6`` add the ECO's flow scripts, targets,
configuration and records, and change no file that the derivative's build, sign-off or views
read (``git diff --stat 62d6b98 4eb80a6``). The ``Makefile`` now reads the floorplan check's
limits through ``FLOW_CONFIG``, which names ``xdn_compact`` for the derivative as before. ``make
views`` therefore did not run as one command, and the derivative was not signed off on
``4eb80a6`` itself.
The repository holds no tag for the release, so whoever takes it tags it with
``git tag -a v1.3 4eb80a6 -m "xdn_eco1 release 1.3"``.

Run times
=========

==============================================================  =======
step                                                            minutes
==============================================================  =======
``make gds``, ``xdn`` from synthesis                            3.1
``make CONFIG=xdn_eco1 gds``: copy, synthesis, plan, ECO,       10.4
two repair rounds, final views, GDS
``make signoff`` in all                                         125.8
of which the sign-off run of ``xdn``                            54.5
of which the sign-off run of ``xdn_eco1``                       46.9
``make views-eco``                                              0.5
``make release-compare``                                        3.1
``make signoff-compact`` (second clone, from synthesis)         74.6
``make views-compact`` (second clone)                           0.8
==============================================================  =======

The rest of ``make signoff``, 24.4 minutes, went to the project's checks of both layouts. The
derivative's sign-off shared the machine with the ECO's development runs, and the release
clone's runs had the machine alone.

The ECO
=======

The patch ``eco/saturated.patch`` adds nine registers to the RTL (``stab_s1_set`` to
``stab_s6_set`` and ``stab_s6_saturated`` in the stabilizer, ``tile_saturated[0]`` and ``[1]`` in
``tile_ctrl``) and changes the next state of ``u_axis_out/m_axis_tdata[8]``. The copy in
``build/xdn_eco1`` synthesizes to 53,481 cells, 180 more than the release, but the synthesis
restructures the whole design, so the difference of the two netlists says nothing about the
change. ``scripts/eco_plan.py`` finds it by simulating both netlists on 6,144 random patterns
from the common registers, inputs and memory outputs: exactly the nine new registers and the
one changed register differ, with no other register and no reset changed. It then copies the
new registers' cones from the patched netlist and stops at every net whose function the
released netlist already has.

=========================================  =====================================================
plan item                                  result
=========================================  =====================================================
new flops                                  9, all ungated
new gates                                  10: 7 copied from the patched netlist, 3 added
released nets reused                       15, among them ``frame_set``, the stabilizer's
                                           saturation decision (through one inverter) and the
                                           released next state of ``m_axis_tdata[8]``
``m_axis_tdata[8]``                        released next state ORed with the flag behind its
                                           trailer-beat qualifier, 3 gates in place of the 37
                                           that a copy of the patched cone takes
pins tied for the proof against release    17, with one left free (the released next state)
=========================================  =====================================================

The layout stage (``flow/eco_layout.tcl``) locked all 198,925 start cells and placed each new
cell on a run of fillers whose widths add up to its own, so 74 fillers were removed and none
added. It hung each new flop on an ungated clock leaf with room under the fanout limit of 8
(six leaves, each at 5 to 8 sinks after), moved the new flops' resets to nets of the same reset
tree with room, and spliced the flops into the shortest scan chains first. It routed 59 nets
again incrementally, with no router violation. The first repair round on sign-off's extraction
found one load over its limit on ``stab_s6_valid``, which the plan had loaded, and added one
``sg13g2_buf_2`` in a filler run. The second round's fresh extraction was clean.

.. code-block:: text

   ECO: 19 cells added, 9 of them flops, 19 nets added, 1 pins rewired
   ECO: 74 fillers removed, 0 fillers added to refill gaps
   ECO: 0 start cells moved
   ECO: scan chains before of 1578, 1578, 1578, 1578, 1578, 1578, 1577, 1577 flops
   ECO: 59 nets routed again
   ECO: detailed route with 0 violations, 0 antenna violations
   ECO: round 1 on sign-off's parasitics, setup 0.575 ns, hold 0.116 ns, 1 limit violations, 0 antenna violations
   ECO: round 1 adds 1 cells, 2 fillers removed, 0 fillers added to refill gaps
   ECO: round 2 on sign-off's parasitics, setup 0.575 ns, hold 0.116 ns, 0 limit violations, 0 antenna violations
   ECO: round 2 is clean on a fresh sign-off extraction

The final DEF of the ECO was the same byte for byte in the release clone and in the working
build it was developed in, so the picture ``runs/2026-12-26-eco-1.3.png``, drawn by ``make
CONFIG=xdn_eco1 picture-eco`` in the working build, shows the released layout.

Sign-off
========

Both sign-offs of ``make signoff`` compared the project with the locked files and found them
equal. ``xdn``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 291 s
   PASS  slack        39 of 39 items passed, 298 s
   PASS  ir           2 of 2 items passed, 2230 s
   PASS  drc          3 of 3 items passed, 3271 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xdn: 30 passed; not applicable: frozen, rebuilt, levels, faults

``xdn_eco1``, whose configuration includes the locked limits of ``xdn``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  electrical   19 of 19 items passed, 251 s
   PASS  slack        39 of 39 items passed, 265 s
   PASS  frozen       7 of 7 items passed, 364 s
           note: clock_tree: frozen.except allows 9 changes
   PASS  coverage     3 of 3 items passed, 368 s
   PASS  ir           2 of 2 items passed, 1592 s
   PASS  rtl          7 of 7 items passed, 2514 s
   PASS  mutants      2 of 2 items passed, 2557 s
   PASS  drc          3 of 3 items passed, 2813 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xdn_eco1: 31 passed; not applicable: rebuilt, levels, faults

``xdn_compact``, in the second clone:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3050 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xdn_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO's coverage was 99.671% of lines (1,817 of 1,823) and 98.923% of branches. Sign-off's
mutants caught 27 of 30 (90%) and 18 of 20 in control logic (90%), with the five survivors of
release 1.1 (``doc/verification.rst``) and none in the new logic, where the draw put no mutant.

Frozen layout and goals
=======================

The goals were set in ``signoff/xdn_eco1.toml`` from the plan before the ECO ran in the project's
flow.

=================  ======  ===========================================================
figure             result  goal
=================  ======  ===========================================================
``cells_added``    20      19 to 24: the plan's 9 flops and 10 gates, and repair cells
``cells_moved``    0       0
``cells_removed``  0       0 (the check counts no filler cell)
``cells_resized``  0       0
``nets_rerouted``  75      at most 100
=================  ======  ===========================================================

The frozen check kept ports, pins, pin order, outline, placement and clock tree, with the nine
new flops excepted from the clock tree as its only new sinks. 76 filler cells were removed under
the new cells, 74 by the ECO and 2 by the repair round, and none was added.

Before and after
================

``xdn`` is the release clone's build of release 1.1, whose final DEF equals release 1.1's.

==============================================  ====================  ====================
figure                                          ``xdn``               ``xdn_eco1``
==============================================  ====================  ====================
setup, ``func``, slow                           +0.578 ns             +0.575 ns
hold, slow and fast                             +0.349, +0.116 ns     +0.349, +0.116 ns
``shift`` setup, slow (``rst_n`` recovery)      +1.541 ns             +1.539 ns
worst functional bank read, slow                +0.578 ns             +0.575 ns
stage-slack spread (limit 1.0 ns)               0.376 ns              0.867 ns
worst slack into ``stab_s6``                    1.533 ns              0.725 ns
pipeline fanout (limit 24)                      21                    21
clock slew (sign-off), skew (own, slow)         66 ps, 0.189 ns       79 ps, 0.188 ns
synthesized cells                               53,301                53,481
cell area                                       1,316,639 um2         1,317,303 um2
routed utilization                              59.98%                60.00%
wire length                                     4,079.8 mm            4,095.6 mm
power, workload and memory test                 62.2, 75.9 mW         62.3, 76.0 mW
IR drop, worst rail                             0.104%                0.104%
current density, workload and memory test       0.859, 0.701          0.859, 0.701
scan chains                                     6 x 1,578, 2 x 1,577  7 x 1,579, 1 x 1,578
hold cells                                      2,328                 2,328
==============================================  ====================  ====================

The stage-slack spread rose from 0.376 to 0.867 ns, within its limit of 1.0 ns. The stage
check counts the new register ``stab_s6_saturated`` in the stabilizer's last stage, and its path
has 0.725 ns of slack. The decision's driver (``u_stabilizer/_3548_``) stands at (1426, 26) um, the
inverter that the plan puts behind it at (1526, 189) um and the flop at (1639, 453) um, about
640 um of wire in all, because the flop was placed within reach of an ungated clock leaf with
room. The inverter's input load and its 260 um branch also take 0.115 ns from ``stab_s6_z[1]``,
which drops from 1.533 to 1.418 ns. An inverter beside the driver would give most of that back.
The pipeline fanout stays 21. The new register drives two pins, the gate that sets the SATURATED
bits and the next flop of its scan chain.

Equivalence
===========

Sign-off's ``equiv`` proved the ECO's final netlist equal to the synthesis of the patched RTL,
register by register, and its ``rtl`` check compared it with the patched RTL. The project's own
proof against the release (``make CONFIG=xdn_eco1 equivalence-eco``) held from reset. The first line
names the equivalence checker in the log, and is quoted here with the checker's name left out:

.. code-block:: text

   eco equivalence: ... exit 0, verdict EQUIVALENT, 4 s in all
   eco equivalence: 27 output bits and 1758 memory input pins compared
   eco equivalence: reach: from a reset of 3 cycles with rst_n=0, with 17 input pins of the ECO's new
     cells tied low, every output agrees in every later cycle and every memory input pin in every
     cycle, for any inputs and any memory read data
   eco equivalence: PASS

The 1,758 pins are the memories' 1,752 and the six antenna cells of the released layout. The
project's equivalence of the final netlist with the patched RTL (``equivalence-final``) and the
ECO's 12 four-state runs passed too. Every other project check of ``xdn`` ran on the ECO layout
and passed: floorplan and scan (8 chains, 1,578 to 1,579 flops, all 12,631 scan flops in a
chain), TopMetal2, pipeline fanout, scan shift (2,057 bits), stage slack, clock report (memory
clock pins within 0.1 ps), current density, timing groups, read paths, compare-point cones, hold
cells and the memory test's power and IR drop.

Views and release comparison
============================

``make views-eco`` wrote the views of ``xdn_eco1`` and its checks passed: the abstract against
the layout and the GDS, the hand-off netlist against the layout (67,357 instances), the models
against the flat block at both corners, and the generator lines of all 11 files.

=================  ================  ================
view               ``xdn_eco1``      ``xdn_compact``
=================  ================  ================
``xdn.gds``        9abae1723bf4297e  d672919cf9953d6f
``xdn.lef``        81cba0fbe358fe3b  51f9141baa61fcd9
``xdn_slow.lib``   9a9a6fd57110461d  adb1a0aefdbc8260
``xdn_fast.lib``   faa774f8e635376d  2f5059e84153fa23
``xdn.v``          8de300a033399e9b  bbd80e0bcc6d3b5a
``xdn.spef``       e99710495037213f  13d8b92dc416179b
``xdn_slow.spef``  86ca704a2f2d14de  37cb24a7aa0be69a
``xdn_fast.spef``  3658165e205b7dd1  7750d04cc0c7a4b6
``xdn_func.sdc``   3215f4c62d7f23db  b541b1c15da89666
``xdn_shift.sdc``  82f7bd0639df3ab6  019a9a13b6e70f98
``xdn_scan.txt``   5cfe73846c58f1cb  1f53326c532a7b8d
=================  ================  ================

The sums are the first 16 hex digits of SHA-256. ``make release-compare`` rebuilt release 1.1
from ``fb709fe`` and found the final DEF of ``xdn`` identical to it (SHA-256 ``2e40be0e...``),
and the XOR of the two GDS files clean on all 34 layers.

CI
==

``.ci/run`` passed on ``4eb80a6`` in 1,049 s (17.5 minutes), in a fresh clone with an empty HOME
and an idle machine, after the release runs had ended. It now applies the ECO's patch, writes the
ECO's cases again and runs the ECO's bench and four-state runs besides the checks of ``xdn``.

Not run or not met
==================

* ``make views`` and ``make signoff-compact`` did not run in the release clone. They ran in a
  clean clone of ``62d6b98`` (above).
* The stage-slack spread of the ECO layout rose to 0.867 ns, within its limit, for the reason
  given above. No repair was tried.
* One mutant of the new logic, run by hand, survives (``doc/verification.rst``), and its harmlessness
  is argued from an asserted premise, not proved.
* Only sign-off's own DRC deck ran. The strict antenna deck of the closing notes was not run on
  the ECO's GDS.
