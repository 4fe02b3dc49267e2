===========
Release 1.4
===========

Release 1.4 is commit ``51e625b``. It adds the 130 MHz grade ``xdn_fast`` and leaves ``xdn``
(release 1.1), ``xdn_compact`` (release 1.2) and ``xdn_eco1`` (release 1.3) as released. The
blocks that ship are ``xdn_eco1`` at 115 MHz and ``xdn_fast`` at 130 MHz.

The release was built from one clean clone of ``51e625b`` with an empty build folder, on 15
cores, by these steps in turn: ``make signoff-fast``, ``make signoff`` (``xdn`` and then
``xdn_eco1``), ``make signoff-compact``, ``make views`` and ``make release-compare``, each with
``THREADS=10`` and each sign-off with 10 jobs. One sign-off ran at a time. The commits after
``51e625b`` change only documents and run records. The repository holds no tag for the release,
so whoever takes it tags it with ``git tag -a v1.4 51e625b -m "xdn_fast release 1.4"``.

Run times
=========

==========================================================  ===========  =======
step                                                        clock        minutes
==========================================================  ===========  =======
``make signoff-fast``                                       13:43-14:47  63.6
of which the grade from synthesis to GDS                                 4.4
of which the sign-off run of ``xdn_fast``                                42.7
of which the own checks, with ``xdn`` built to its LEF                   16.6
for the drop-in check
``make signoff``                                            14:47-17:01  134.0
of which the sign-off run of ``xdn``                                     48.5
of which the own checks of ``xdn`` and the ECO's layout                  21.2
of which the sign-off run of ``xdn_eco1``                                52.0
of which the own checks of ``xdn_eco1``                                  12.2
``make signoff-compact``                                    17:01-18:07  66.2
of which the derivative from synthesis to GDS                            5.0
of which the sign-off run of ``xdn_compact``                             45.3
``make -j4 release-compare THREADS=4``, beside the          17:06-17:26  20.5
derivative's sign-off run
``make views``                                              18:07-18:09  2.1
==========================================================  ===========  =======

Each sign-off run's time is dominated by its DRC item (43 to 52 minutes), which runs on one
thread. The machine had 15 cores. The runs shared it with the own checks, views and pictures of the
grade's working build from 13:43 to 14:05, one run of the stricter antenna deck (below) from
14:16 to 14:35, and the release comparison beside the derivative's sign-off run.

Sign-off
========

All four configurations ended in ``SIGNOFF PASS``, and every run compared the project with the
locked files and its figures with ``runs/signoff.csv``:

.. code-block:: text

   xdn_fast     PASS  lock 3 of 3   slack 39 of 39   drc 3 of 3, 2560 s   record 17 of 17
                SIGNOFF PASS xdn_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   xdn          PASS  lock 3 of 3   slack 39 of 39   drc 3 of 3, 2907 s   record 17 of 17
                SIGNOFF PASS xdn: 30 passed; not applicable: frozen, rebuilt, levels, faults
   xdn_eco1     PASS  lock 2 of 2   slack 39 of 39   frozen 7 of 7   goals 8 of 8   record 17 of 17
                SIGNOFF PASS xdn_eco1: 31 passed; not applicable: rebuilt, levels, faults
   xdn_compact  PASS  lock 3 of 3   slack 39 of 39   drc 3 of 3, 2717 s   record 17 of 17
                SIGNOFF PASS xdn_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off's figures of ``xdn``, ``xdn_eco1`` and ``xdn_compact`` equal those of release 1.3
(setup +0.578, +0.575 and +0.530 ns; hold +0.116, +0.116 and +0.055 ns), and those of
``xdn_fast`` equal its run on ``9dc8983``, whose final DEF and GDS have the same bytes as this
run's. Every own check after each sign-off passed, with no make error in any of the four logs:
for ``xdn`` also ``make equivalence-frozen`` (release 1.0, ``mbist_run`` tied to 0) and ``make
equivalence-release`` (``rtl/`` without the grade's define against release 1.1's RTL, 35 output
bits and 1,752 memory input pins from reset), for ``xdn_eco1`` the ECO's equivalence and its 12
four-state runs, and for ``xdn_fast`` the drop-in check against the abstract of ``xdn``.

The grade beside xdn
====================

Both columns come from this run: sign-off's figures, then the project's checks after it.

===========================================  ====================  ====================
figure                                       ``xdn``               ``xdn_fast``
===========================================  ====================  ====================
period                                       8.695 ns              7.692 ns
setup, ``func``, slow, 5% OCV                +0.578 ns             +0.281 ns
hold, slow / fast                            +0.349 / +0.116 ns    +0.082 / +0.043 ns
setup, ``shift`` (``rst_n`` recovery)        +1.541 ns             +1.586 ns
synthesis cells, registers                   53,301, 12,626        55,516, 13,510
cell area, utilization after routing         1,316,639 um2, 60.0%  1,375,468 um2, 61.7%
starting utilization (floorplan check)       56.33% (56.0 +- 0.5)  58.34% (58.2 +- 0.5)
wire length, vias                            4.080 m, 543,927      4.228 m, 555,247
power, typical, workload / memory test       62.2 / 75.9 mW        77.1 / 92.9 mW
IR drop, worst rail, workload / memory test  0.104% / 0.085%       0.076% / 0.077%
current density at 105 C, worst ratio        0.859                 0.553
TopMetal1 strap width                        2.2 um                2.8 um
clock latency (sign-off), register skew      2.133 ns, 0.180 ns    1.968 ns, 0.203 ns
read paths, functional / memory test         +0.578 / +0.609 ns    +0.613 / +0.277 ns
stage-slack spread                           0.376 ns              0.782 ns
pipeline fanout                              21                    22
latency, stabilizer / blend                  6 / 4 cycles          7 / 5 cycles
hold cells                                   2,328                 107
tile interval, memory test                   12,803, 10,245        12,803, 10,245
memory faults                                36 of 36              36 of 36
coverage, lines / branches                   99.6% / 98.9%         99.5% / 98.2%
mutants, all / control                       28 of 30 / 18 of 20   29 of 30 / 17 of 20
scan shift                                   2,058 bits            2,062 bits
===========================================  ====================  ====================

The grade's workload power is 24% above that of ``xdn``. The rate alone accounts for 13%
(130/115), and the rest comes mostly from its 884 added registers and their clock (clock power
18.5 against 14.7 mW). Its hold cells are few because its routed repair works on
sign-off's own extraction with a floor of 0.05 ns, where ``xdn`` keeps release 1.1's margin of
0.1 ns on the router's extraction.

Failing paths before and after the RTL changes
==============================================

Both tables come from ``make CONFIG=xdn_fast failing-paths FAILING_SLACK=0.3`` on a timed
placement at 7.692 ns, at the slow corner with ideal clocks, 5% OCV and 0.26 ns of uncertainty.
Before is the released RTL (``runs/2026-12-26-fast-trial.rst``). After is the grade's RTL on
commit ``9dc8983``, on the placement of its sign-off run (``runs/2026-12-26-fast-layout.rst``).

=========================================  ==========================  ==========================
group (unit, class)                        before: endpoints, worst    after: endpoints, worst
=========================================  ==========================  ==========================
``u_coef_mem``, memory read                144 failing, -0.589 ns      64 failing, -0.178 ns
line buffers, memory read                  0 failing, +0.103 ns        none below +0.3 ns
``u_stabilizer``, arithmetic stage         0 failing, +0.031 ns        none below +0.3 ns
``u_blend``, arithmetic stage              0 failing, +0.034 ns        0 failing, +0.191 ns
``u_inv_stabilizer``, arithmetic stage     0 failing, +0.164 ns        none below +0.3 ns
``u_axis_out``, port                       0 failing, +0.160 ns        none below +0.3 ns
``u_axis_in``, port or control             0 failing, +0.251 ns        0 failing, +0.197 ns
=========================================  ==========================  ==========================

Before, the failing endpoints were the memory test's 16-bit compare and the functional capture
of the bank mux, from each bank's read data. After, all 64 are the memory test's sticky compare
flops beside the bank pins, from the banks' ``A_DOUT``; no functional endpoint fails. Placement
has ideal clocks, and the clock tree clocks the memories 0.8 ns ahead of the registers, after
which the tree stage ended at +0.029 ns and the routed layout at +0.277 ns on sign-off's
extraction. The fixes named in the RTL: each bank's read data registered beside its pins and the
bank mux in the next cycle, with the reference read a cycle earlier; the memory test's compare in
sticky flops of four read bits beside the pins; a stage added to the stabilizer (7 cycles) and to
the blend (5 cycles); the west inputs registered beside their pins and the east outputs from a
two-entry register beside theirs.

Views
=====

``make views`` wrote the hand-off views of ``xdn_eco1``, ``xdn_compact`` and ``xdn_fast``, and
every check passed for each: the abstract against the layout (outline, 70 pins with equal
shapes, supply pins on TopMetal1, nothing on TopMetal2), the hand-off netlist against the layout
(67,357, 66,836 and 67,577 instances), the timing models against the flat block at both corners,
and the generator lines of all 11 files.

=================  ================  ================  ================
view               ``xdn_eco1``      ``xdn_compact``   ``xdn_fast``
=================  ================  ================  ================
``xdn.gds``        9abae1723bf4297e  d672919cf9953d6f  bdbff648a5105837
``xdn.lef``        81cba0fbe358fe3b  51f9141baa61fcd9  09c27e1b2a59c9b6
``xdn_slow.lib``   9a9a6fd57110461d  adb1a0aefdbc8260  85f48a80ab712f48
``xdn_fast.lib``   faa774f8e635376d  2f5059e84153fa23  1c476893f99d7c90
``xdn.v``          8de300a033399e9b  bbd80e0bcc6d3b5a  18f29d44e31cf1b9
``xdn.spef``       e99710495037213f  13d8b92dc416179b  67a76b72ef882540
``xdn_slow.spef``  97bf3a7c8bd37ed3  b313aee0297160d7  1eb6cd5575a66f01
``xdn_fast.spef``  2d460d125e4674c2  30c1f2ad988403f7  6fef9c4fff5ab24d
``xdn_func.sdc``   3215f4c62d7f23db  b541b1c15da89666  f26bf995520430df
``xdn_shift.sdc``  82f7bd0639df3ab6  019a9a13b6e70f98  bd9f1cb8abb3f9f9
``xdn_scan.txt``   5cfe73846c58f1cb  1f53326c532a7b8d  ed8edf4661f0e4fd
=================  ================  ================  ================

The sums are the first 16 hex digits of SHA-256. Every view of ``xdn_eco1`` and ``xdn_compact``
has the sum of release 1.3 but ``xdn_slow.spef`` and ``xdn_fast.spef``, which sign-off's
parasitics check writes with the date of its run in the ``*DATE`` line.

Release comparison
==================

``make -j4 release-compare THREADS=4`` rebuilt each release from its commit into an empty folder
under ``build/release/`` and compared its final DEF and GDS with the current build of the same
configuration. It ran beside the sign-off of ``xdn_compact``, once that layout was built. All three
passed:

========================  ===========  ============  ==================  ========================
configuration             release      build, min    final DEF SHA-256   GDS
========================  ===========  ============  ==================  ========================
``xdn``                   1.1,         4.7           ``2e40be0e...``     XOR clean on 34 layers
                          ``fb709fe``                (the recorded sum)
``xdn_compact``           1.2,         8.9           ``c5dd6bd2...``     same bytes, XOR clean
                          ``50847d6``
``xdn_eco1``              1.3,         15.1          ``7953d47c...``     same bytes, XOR clean
                          ``4eb80a6``
========================  ===========  ============  ==================  ========================

The GDS of ``xdn`` carries its build time, so its bytes differ and the layout XOR decides.

Other runs
==========

* The stricter copy of the kit's antenna deck from sign-off's closing notes ran once on the
  grade's GDS from its sign-off run on ``9dc8983`` (the same final DEF as this run), by hand and
  outside ``make``, in 19 minutes. It found no marker. It is not a project check and was not
  shown failing on a bad input.

CI
==

``.ci/run`` passed in a fresh clone of ``9dc8983`` with an empty HOME in 1,890 s (31.5 minutes),
beside the grade's sign-off run in the working build, with the grade's mutants in ``make test``.
Commit ``f0d0b19`` then left the grade's mutants to ``make signoff-fast``; in that run they took
10.5 of the 31.5 minutes together with the grade's bench. After the release run, ``.ci/run``
passed in a fresh clone of ``9f33efc`` with an empty HOME in 1,313 s (21.9 minutes) on an idle
machine, against the aim of about 20 minutes.

Not run or not met
==================

* After the padding of a window that TLAST cut short, the grade keeps ``s_axis_tready`` low one
  cycle longer than ``xdn``. The locked bench passes; the project's ready bench runs with that
  figure stated, and fails without it. It is listed in ``doc/integration.rst`` (Known
  limitations, Speed grade) as a miss against the interface document's aim of the same
  acceptance rules cycle for cycle.
* CI takes 21.9 minutes on an idle machine, a little over the aim of about 20.
* The stricter antenna deck ran only on the grade's GDS, not on those of ``xdn``, ``xdn_eco1``
  or ``xdn_compact``.
* ``make release-compare`` ran beside the derivative's sign-off run rather than after it, to fit
  the session. It started once the derivative's layout was built, so its ``make gds`` of the
  three configurations rebuilt nothing, and its release builds wrote under ``build/release/``.
  That ``make gds`` does extract release 1.1's ``rtl/`` and ``constraints/`` again, with the same
  content, into ``build/xdn_compact/release_sources/``. It did so at 17:06, while the
  derivative's sign-off run read the committed ``constraints/`` and not that folder; the
  derivative's own checks, which read it, ran after 17:51.
* Every open item of ``doc/integration.rst`` still holds.
