Spare cells and the metal-only ECO, development runs
====================================================

These runs brought up ``xdn_fast_spares``, the 130 MHz grade laid out again with spare cells, and
``xdn_fast_eco1``, the saturation flag mapped onto those spares. They ran in the working build on
the commits between ``2bab778`` and ``beaee0d``. The release run repeats every result from one
clean clone (``runs/2026-12-26-release-1.5.rst``).

Spare base
----------

The first placement put 1,032 spare cells in 44 islands: 42 on a grid of 7 by 6 cells of 328.2 by
255.2 um and the flop islands ``stab`` and ``tile``. They take 20,524 um2, 0.58% of the core. The
largest distance from a standard cell to a grid island is 191.5 um, and the 13,690 scan flops run in
eight chains of 1,711 and 1,712. The placement's worst setup slack was -0.180 ns against -0.178 ns
for ``xdn_fast``, and global routing left 18 tracks of overflow against 12.

The first whole sign-off of the base passed 29 of its 30 checks. The record check had no row for
the new configuration, and a ``--record`` run of the checks that give its figures added it later.
Its own checks failed once:

.. code-block:: text

   stab_s6         1.648
   blend_s4        0.617
   FAIL the arithmetic stages' worst slacks spread over 1.031 ns, more than 1.0 ns

One endpoint, ``u_stabilizer/stab_s6_root[0]``, came out 0.45 ns faster than in ``xdn_fast``
(1.196 ns), so the best stage moved away from ``blend_s4``. The routed repair now gives every stage
endpoint more than 0.9 ns below the best stage extra setup uncertainty at its clock pin for the
repair alone (``flow/eco_signoff.tcl``, ``stage_spread_target`` in ``flow/xdn_fast_spares.tcl``). A
first form of that step gave each endpoint the slack that it lacked rather than the slack that it
needed, left them passing and repaired nothing in four rounds. The second form repaired six
endpoints in round 1 and routed 348 nets again:

.. code-block:: text

   ECO: round 1, stage-slack spread 1.031 ns, 6 endpoints more than 0.9 ns below the best stage
   ECO: round 2, stage-slack spread 0.873 ns, 0 endpoints more than 0.9 ns below the best stage
   ECO: round 2, sign-off's parasitics, setup 0.378 ns, hold 0.063 ns, 0 limit violations, 0 antenna violations

The spare flops deepen the clock tree. The mean register arrival after the tree is 2.349 ns at the
slow corner, against 2.054 ns in ``xdn_fast``. At the workload the spares draw 1.045 mW, all in the
flops' clock pins, and the tree 0.924 mW more, 1.8 mW of 78.9 mW in all (``make spare-power`` on the
first sign-off run).

ECO plan
--------

The grade's patch adds 10 registers and changes the next state of ``u_axis_out/m_axis_tdata[8]``
and ``u_axis_out/spare_data[8]``. The first plan copied 83 gates, 72 of them for the select of the
output register's patch, because no released net matched its qualifier on enough patterns: the
trailer word's flags beat is rare, and the qualifier matched on 97 and 93 of 6,144 patterns against
the floor of 96. With 24,576 patterns, a floor of 64 patterns and qualifiers that may be the AND of
two released nets, the plan takes 14 gates, and each output register's patch takes 5.

==========================  ===========  ============
plan                        first        final
==========================  ===========  ============
flops                       10           10
gates                       83           14
reused released nets        80           83
pins tied for the proof     101 of 127   20 of 22
==========================  ===========  ============

The mapping builds the gates from 29 spares (an a221oi from three NAND2 and a NOR2, a nor2b from an
inverter and a NOR2, an a21o from an AND2 and an OR2). The set pipeline lies in the ``tile`` island,
because its only base connections are ``frame_set`` and the tile controller.

ECO route
---------

Three attempts were needed to hold the masks from Metal4 up (``doc/verification.rst``, section
Metal-only ECO of the 130 MHz grade). The first routed every changed net anew on Metal2 and Metal3
and changed Metal4 on 7 nets and Via4 and Metal5 on 3. The second kept the base wiring of nets on
Metal1 to Metal3, and the router still routed the 7 nets with upper wiring anew. The third holds
those 7 whole and joins their new pins through tap nets:

.. code-block:: text

   ECO route: detailed route with 0 violations and 8 shorts of tap nets to their held nets
   mask diff: PASS, wiring differs on 5 layers, in changed nets alone; Metal4, Via4, Metal5, TopVia1, TopMetal1 equal
   ECO: round 1 on sign-off's parasitics, setup 0.378 ns, hold 0.063 ns, 0 limit violations, 0 antenna violations

On the second attempt the splice wrote a kept wire and the router's pieces of it side by side, and
the extraction found ``u_stabilizer/stab_s2_set`` and ``u_tile_ctrl/_006_`` open. The pieces are now
dropped. A whole sign-off of the second attempt's layout passed every check it reached (bench,
coverage, equivalence, structure, antenna, routing, LVS, RTL, power and timing) and failed the
frozen check on those three masks. It was stopped in DRC once the third attempt was ready.

Proofs
------

The proof against the base passed on the second attempt's netlist with the plan's 20 ties, in
mode ``reset``, comparing 27 output bits and 1,752 memory input pins. With the free input of each
patch's OR gate tied as well, the checker gave no answer after 531 s, because the first difference
lies thousands of cycles after reset, so the failing case is a small layout in
``tests/cases/eco_equivalence_spares_bad``, where the wrong tie gives a difference at ``y`` in a
trace of 8 cycles. The proof of the final netlist against the patched RTL gave no answer on the
base's netlist and on the ECO's netlist cut at its rewired pins, finding no relation between the
registers, and ``make equivalence-final-bad`` takes that verdict as the failure.

What did not run
----------------

The DRC of the ECO's layout ran only in the release run. CI on ``beaee0d`` passed in 6.8 minutes on
a machine that other runs kept busy.
