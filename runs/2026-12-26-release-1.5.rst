===========
Release 1.5
===========

Release 1.5 is commit ``562734b``. It adds ``xdn_fast_spares``, the 130 MHz grade laid out again
with spare cells, and ``xdn_fast_eco1``, the saturation flag added to it as a metal-only ECO on
those spares. ``xdn`` (release 1.1), ``xdn_compact`` (release 1.2), ``xdn_eco1`` (release 1.3) and
``xdn_fast`` (release 1.4) stay as released. The blocks that ship are ``xdn_eco1`` at 115 MHz and
``xdn_fast_eco1`` at 130 MHz, both with SATURATED. The commits after ``562734b`` change only
documents and run records. The repository holds no tag, so whoever takes the release tags it with
``git tag -a v1.5 562734b -m "xdn_fast_eco1 release 1.5"``.

The release was built from one clean clone of ``562734b`` next to the locked files, with an empty
build folder, on 15 cores. Sign-offs of independent configurations ran side by side, each with 4
jobs, and a 16 GB swap file was added to the machine beforehand, because one sign-off takes about
16 GB in its DRC item.

Run times
=========

==========================================================  ===========  =======
step                                                        clock        minutes
==========================================================  ===========  =======
``make -j5 release-compare THREADS=3``: the current         22:37-23:15  37.7
``xdn``, ``xdn_compact``, ``xdn_eco1`` and ``xdn_fast``
and the four release builds
``make signoff-fast``, its ``xdn_fast_spares`` part: the    22:37-00:29  112.1
base from synthesis to GDS, its sign-off run and own
checks
``make signoff``, its ``xdn`` part: sign-off run and own    23:15-00:52  97.4
checks
``make signoff-compact``                                    23:15-00:46  91.4
``make -o spares-base CONFIG=xdn_fast_eco1 signoff-level``  23:50-02:05  134.9
(the second part of ``make signoff-fast``): the ECO from
its plan to GDS, its sign-off run and own checks
``make -o released CONFIG=xdn_eco1 signoff-level`` (the     00:46-02:29  103.2
second part of ``make signoff``): sign-off run and own
checks
``make CONFIG=xdn_compact views-level``                     01:43-01:44  0.8
``make CONFIG=xdn_fast_eco1 views-level``                   02:06-02:07  0.8
``make CONFIG=xdn_eco1 views-level``                        02:29-02:30  0.9
==========================================================  ===========  =======

Up to four sign-off runs shared the 15 cores, so each took longer than alone: the DRC item alone
took 3,394 to 5,426 s, against 2,560 to 2,907 s in release 1.4. At most about 1 GB of the swap
file was in use.

At 23:50 the order changed to end the run sooner. The script that ran ``make signoff`` and ``make
signoff-fast`` was stopped together with those two parent makes, while the sign-off and own checks
of ``xdn`` and of ``xdn_fast_spares`` that they had started went on to their end. The two ECOs
were then signed off by their own ``signoff-level`` targets, which is what ``make signoff`` and
``make signoff-fast`` run for them: ``xdn_fast_eco1`` at once, with ``-o spares-base`` because its
base was already built and was still being checked in its own folder, and ``xdn_eco1`` at 00:46,
with ``-o released`` for the same reason. No two makes ran in one build folder.

Sign-off
========

Every configuration ended in ``SIGNOFF PASS``, and every run compared the project with the
locked files and its figures with ``runs/signoff.csv``:

.. code-block:: text

   xdn_fast_spares  PASS  lock 2 of 2  slack 39 of 39  drc 3 of 3, 3733 s  record 17 of 17
                    SIGNOFF PASS xdn_fast_spares: 30 passed; not applicable: frozen, rebuilt, levels, faults
   xdn_fast_eco1    PASS  lock 2 of 2  slack 39 of 39  frozen 12 of 12  goals 7 of 7  drc 3 of 3, 5426 s
                    record 17 of 17
                    SIGNOFF PASS xdn_fast_eco1: 31 passed; not applicable: rebuilt, levels, faults
   xdn              PASS  lock 3 of 3  slack 39 of 39  drc 3 of 3, 4034 s  record 17 of 17
                    SIGNOFF PASS xdn: 30 passed; not applicable: frozen, rebuilt, levels, faults
   xdn_compact      PASS  lock 3 of 3  slack 39 of 39  drc 3 of 3, 3394 s  record 17 of 17
                    SIGNOFF PASS xdn_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   xdn_eco1         PASS  lock 2 of 2  slack 39 of 39  frozen 7 of 7  goals 8 of 8  drc 3 of 3, 4271 s
                    record 17 of 17
                    SIGNOFF PASS xdn_eco1: 31 passed; not applicable: rebuilt, levels, faults

Sign-off's figures of ``xdn``, ``xdn_compact`` and ``xdn_eco1`` equal those of release 1.4. Every
own check after each sign-off passed, with no make error in any log: for ``xdn`` also ``make
equivalence-frozen`` and ``make equivalence-release``, for both spare layouts the drop-in check
against the abstract of ``xdn``, and for ``xdn_fast_eco1`` also the ECO's bench (15 of 15), its 12
four-state runs, the proof against the base, the failing cases of both proofs and ``make
spare-map-bad``.

The spare base beside release 1.4's grade
=========================================

Both columns come from release runs: ``xdn_fast`` from release 1.4 (``51e625b``), whose final DEF
this run rebuilt byte for byte, and ``xdn_fast_spares`` from this run.

===========================================  ====================  ====================
figure                                       ``xdn_fast``          ``xdn_fast_spares``
===========================================  ====================  ====================
setup, ``func``, slow, 5% OCV                +0.281 ns             +0.384 ns
hold, slow / fast                            +0.082 / +0.043 ns    +0.147 / +0.063 ns
setup, ``shift`` (``rst_n`` bound)           +1.586 ns             +0.381 ns
placed cells, spare cells                    67,571, none          70,770, 1,032
cell area, utilization after routing         1,375,468 um2, 61.7%  1,410,955 um2, 62.7%
starting utilization (floorplan check)       58.34% (58.2 +- 0.5)  58.34% (58.2 +- 0.5)
wire length, vias                            4.228 m, 555,247      4.270 m, 566,540
power, typical, workload / memory test       77.1 / 92.9 mW        78.9 / 94.9 mW
clock power, workload                        18.5 mW               19.3 mW
IR drop, worst rail, workload / memory test  0.076% / 0.077%       0.078% / 0.079%
current density at 105 C, worst ratio        0.553                 0.559
clock latency (sign-off), register skew      1.968 ns, 0.203 ns    2.190 ns, 0.152 ns
read paths, functional / memory test         +0.613 / +0.277 ns    +0.709 / +0.378 ns
stage-slack spread                           0.782 ns              0.873 ns
pipeline fanout                              22                    22
hold cells                                   107                   300
global route overflow                        16 tracks             18 tracks
mutants, all / control                       29 of 30 / 17 of 20   29 of 30 / 17 of 20
scan shift                                   2,062 bits            2,062 bits
spares: area, share of the core, reach       none                  20,524 um2, 0.58%, 191.5 um
spares: power at the workload                none                  1.045 mW
===========================================  ====================  ====================

The spares cost 35,487 um2 of cell area, 20,524 um2 of it in the spares themselves and the rest
in the repairs and the deeper clock tree. The clock tree reaches the 184 spare flops as well, which
adds 0.295 ns to the mean register arrival after the tree (2.349 against 2.054 ns at the slow
corner, from the clock tree stage) and 0.84 mW of clock power. The reset tree reaches them too,
and ``rst_n``'s bound of one period in ``shift`` keeps +0.381 ns, against +1.586 ns in
``xdn_fast``. The routed repair took the stage-slack spread from 1.031 to 0.873 ns
(``runs/2026-12-26-spares-eco.rst``), which added hold cells.

The ECO
=======

The final DEFs of ``xdn_fast_spares`` (``b59c0cd6...``) and ``xdn_fast_eco1`` (``1d91bd6a...``)
have the same bytes as those of the development build on which their figures were recorded.

The ECO started from the base's routed database in this run. Its plan and mapping gave the same
figures as in the development runs (``runs/2026-12-26-spares-eco.rst``): 10 new registers and 2
changed ones, 14 plan gates on 29 spares, 2 base pins rewired, 54 nets routed again on Metal2 and
Metal3, 7 of them joined to their held wiring by taps, with 0 router violations besides the 8
shorts of the taps to their own nets. The ECO stage's judge on sign-off's extraction found the
layout clean in its first round, so no repair ran. Sign-off's frozen check and goals:

=========================================  ======  ==============================================
figure                                     result  goal or kept item
=========================================  ======  ==============================================
``cells_added``                            0       0
``cells_removed``                          0       0
``cells_moved``                            0       0
``cells_resized``                          0       0
``nets_rerouted``                          64      at most 70: the plan's 54 nets, each of the 10
                                                   renamed flop outputs counted under both names
kept: ports, pins, pin order, outline      pass    as in ``xdn_fast_spares``
kept: placement, base layers, clock tree   pass    as in ``xdn_fast_spares``
kept masks: Metal4, Via4, Metal5,          pass    no shape changed
TopVia1, TopMetal1
=========================================  ======  ==============================================

So the masks that changed are Metal1, Via1, Metal2, Via2 and Metal3, and no net needed Metal4.

Spares used, by island (``build/xdn_fast_eco1/eco_spares/report.txt``):

==========  ==========================================================
island      spares used
==========  ==========================================================
``tile``    8 flops (``stab_s1_set`` to ``stab_s7_set``, ``tile_saturated[1]``)
``r1c1``    1 inverter
``r1c2``    1 flop (``stab_s7_saturated``), 1 AND2
``r3c2``    1 flop (``tile_saturated[0]``), 1 inverter, 1 NAND2, 2 NOR2, 1 A21OI
``r4c2``    2 inverters, 2 NAND2, 2 NOR2, 1 A21OI
``r4c3``    2 inverters, 1 AND2, 1 OR2
``r5c3``    1 OR2
==========  ==========================================================

The other 37 islands are untouched. 1,003 of the 1,032 spare cells are left, 174 flops and 214
tie cells among them.

The project's checks of the ECO's layout, after its sign-off run:

=============================================  ==============================================
check                                          result
=============================================  ==============================================
stage-slack spread, new registers included     0.873 ns; ``stab_s7_saturated`` on
                                               ``spare_r1c2_flop2`` +1.076 ns, the set
                                               pipeline +6.4 to +6.7 ns
pipeline fanout                                22, the new registers 2 or 3 loads each
``make spare-map-bad``                         both checks fail without the map
proof against the base (``equivalence-eco``)   pass, 20 ties, 27 output bits and 1,752
                                               memory input pins
``make equivalence-eco-bad``                   difference at ``y`` on the wrong tie
proof of the final netlist against the         equivalent; on the netlist cut at its rewired
patched RTL (``equivalence-final``)            pins, no answer (the failing case)
ECO bench, four-state runs                     15 of 15, 12 of 12
drop-in against ``xdn``                        pass: outline, 68 signal pins, 61 strap lines
scan shift                                     2,062 bits, 0 mismatches
current density, workload / memory test        0.559 / 0.474 (Via4)
=============================================  ==============================================

Release comparison
==================

``make -j5 release-compare THREADS=3`` rebuilt each release from its commit into an empty folder
under ``build/release/`` and compared its final DEF and GDS with the current build of the same
configuration. All four passed:

========================  ===========  ============  ==================  ========================
configuration             release      build, min    final DEF SHA-256   GDS
========================  ===========  ============  ==================  ========================
``xdn``                   1.1,         4.8           ``2e40be0e...``     same bytes, XOR clean
                          ``fb709fe``                (the recorded sum)
``xdn_compact``           1.2,         8.8           ``c5dd6bd2...``     same bytes, XOR clean
                          ``50847d6``
``xdn_eco1``              1.3,         14.2          ``7953d47c...``     same bytes, XOR clean
                          ``4eb80a6``
``xdn_fast``              1.4,         9.1           ``087a9caa...``     same bytes, XOR clean
                          ``51e625b``
========================  ===========  ============  ==================  ========================

Views
=====

``make views`` ran as its three parts, and every check passed for each: the abstract against the
layout (outline, 70 pins with equal shapes, supply pins on TopMetal1, nothing on TopMetal2), the
hand-off netlist against the layout, the timing models against the flat block at both corners,
and the generator lines of all 11 files.

=================  ================  ================  ================
view               ``xdn_eco1``      ``xdn_compact``   ``xdn_fast_eco1``
=================  ================  ================  ================
``xdn.gds``        9abae1723bf4297e  d672919cf9953d6f  9731b03ec6283914
``xdn.lef``        81cba0fbe358fe3b  51f9141baa61fcd9  d6d6bda9e98d41a0
``xdn_slow.lib``   9a9a6fd57110461d  adb1a0aefdbc8260  6d437d7152a57df6
``xdn_fast.lib``   faa774f8e635376d  2f5059e84153fa23  e22caa08ceb0257f
``xdn.v``          8de300a033399e9b  bbd80e0bcc6d3b5a  5c75efa09346c709
``xdn.spef``       e99710495037213f  13d8b92dc416179b  f51a1b515fb59a8c
``xdn_slow.spef``  2bb84cd306d8c9c1  d58b2c69a391d031  f46968d356f041b7
``xdn_fast.spef``  129c902d7dd16cce  0635c757e75e9082  7410c02f0f7d0cd3
``xdn_func.sdc``   3215f4c62d7f23db  b541b1c15da89666  2f4234c5d6e24c6c
``xdn_shift.sdc``  82f7bd0639df3ab6  019a9a13b6e70f98  c3f57e425806faf8
``xdn_scan.txt``   5cfe73846c58f1cb  1f53326c532a7b8d  64b6450b681ce02e
=================  ================  ================  ================

The sums are the first 16 hex digits of SHA-256. Every view of ``xdn_compact`` and ``xdn_eco1`` has the
sum of release 1.4 but ``xdn_slow.spef`` and ``xdn_fast.spef``, which sign-off's parasitics check
writes with the date of its run in the ``*DATE`` line.

CI
==

``.ci/run`` passed in a fresh clone of ``562734b`` with an empty HOME in 395 s (6.6 minutes), on
an idle machine, before the release run started.

Not run or not met
==================

* The run did not follow one order of ``make signoff``, ``make signoff-compact`` and ``make
  signoff-fast`` from start to end. Their parent makes were stopped at 23:50 and the two ECOs
  signed off through their own ``signoff-level`` targets, with ``-o`` on the base that each reads,
  so that the run could end inside the session. ``make views`` ran as its three ``views-level``
  parts, each once its layout's checks had ended.
* No bench run tests the depth of the set pipeline of ``xdn_fast_eco1``: a set carried 6 of the 7
  stages passes every run of the ECO bench. The depth rests on the proofs.
* The failing case of the final netlist's proof ends without an answer, not with a difference.
  The failing case of the proof against the base shows a difference only on a small layout; on
  the grade's whole netlist it ended without an answer after 531 s in the development run.
* The floorplan check's spare items, the islands' mix and the reach, have no bad case.
* The ECO route's own count waives the 8 shorts between a tap net and its held net, which are one
  net after the splice. Sign-off's DRC of the merged layout found nothing.
* The spares leave ``rst_n``'s bound in ``shift`` at +0.381 ns, against +1.586 ns in
  ``xdn_fast``, because the reset tree reaches the 184 spare flops.
* The stricter antenna deck of sign-off's closing notes was not run on the new layouts.
* Every open item of ``doc/integration.rst`` still holds.
