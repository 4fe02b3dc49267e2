===========
Release 1.2
===========

Release 1.2 is commit ``50847d6``. It adds the compact derivative ``xdn_compact`` and leaves ``xdn``
as released in 1.1. It was built from a clean clone of that commit with an empty build folder, on
15 cores, by these steps in turn: ``make gds`` and ``make signoff`` for ``xdn``, then
``make CONFIG=xdn_compact gds`` and ``make signoff-compact``, then ``make views`` and
``make release-compare``. Each sign-off had 8 jobs. The repository holds no tag for it, so whoever
takes the release tags it with ``git tag -a v1.2 50847d6 -m "xdn release 1.2"``.

Run times
=========

============================================  ================  ==================
step                                          ``xdn``, minutes  ``xdn_compact``,
                                                                minutes
============================================  ================  ==================
synthesis to GDS                              2.8               4.2
sign-off (``signoff run``)                    52.5              37.9
own checks after sign-off                     12.1              9.9
============================================  ================  ==================

``make views`` built and checked the views of both configurations in 1.1 minutes, and
``make release-compare`` took 3.3 minutes. The derivative's GDS step includes one sign-off
extraction for its routed repair, and its sign-off ran alone on the machine. The own checks
include the memory test's power and IR run. CI (``.ci/run`` with an empty HOME, in a fresh clone of
the same commit) passed in 891 s.

Sign-off
========

Both runs compared the project with the locked files and found them equal.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 202 s
   PASS  slack        39 of 39 items passed, 211 s
   PASS  ir           2 of 2 items passed, 1168 s
   PASS  drc          3 of 3 items passed, 3150 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xdn: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 204 s
   PASS  slack        39 of 39 items passed, 207 s
   PASS  ir           2 of 2 items passed, 897 s
   PASS  drc          3 of 3 items passed, 2275 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xdn_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The derivative's figures in ``runs/signoff.csv`` come from its sign-off on commit ``3bbd49d``, whose
layout is byte for byte that of this run, so the record check holds it to them.

Before and after
================

The ``xdn`` column is release 1.1 (``2026-12-25-release-1.1.rst``). This run gave the same figures
for ``xdn``, whose final DEF is byte for byte that of release 1.1.

=========================================  ========================  ========================
figure                                     ``xdn``, release 1.1      ``xdn_compact``
=========================================  ========================  ========================
die                                        2,316.48 x 1,546.02 um    2,175.36 x 1,447.74 um
die area                                   3,581,324 um2             3,149,356 um2
starting utilization                       56.33%                    64.14%
routed utilization, fill cells aside       59.98%                    68.41%
setup slack, ``func``, slow                +0.578 ns                 +0.530 ns
worst functional bank read path, slow      +0.578 ns                 +0.669 ns
hold slack, slow and fast                  +0.349 ns, +0.116 ns      +0.187 ns, +0.055 ns
``rst_n`` recovery, ``shift``, slow        +1.541 ns                 +1.020 ns
stage-slack spread                         0.376 ns                  0.531 ns
register arrival spread, slow and fast     0.189 ns, 0.079 ns        0.238 ns, 0.096 ns
IR drop, workload, VDD and VSS             0.069%, 0.104%            0.112%, 0.090%
IR drop, memory test, VDD and VSS          0.073%, 0.085%            0.100%, 0.087%
current density, workload and memory test  0.859, 0.701              0.587, 0.536
power, workload and memory test, typical   62.2 mW, 75.9 mW          62.3 mW, 76.1 mW
cells, synthesized and hand-off netlist    53,301 and 67,337         53,301 and 66,836
hold cells in the final layout             2,328                     953
wire length                                4,079,820 um              3,892,670 um
=========================================  ========================  ========================

The derivative's die is 12.06% smaller, and its core is 7.81 points fuller at the start and 8.43
points fuller routed. Setup is 0.048 ns lower. Its worst setup path is a memory test compare
path, while its worst functional bank read path has +0.669 ns against +0.578 ns in ``xdn``. Hold
is lower because the derivative's routed repair works on sign-off's own extraction with no margin,
and ends with 953 hold cells against 2,328. This record first gave 556 and 1,999, which counted
only the cells at the top of the hierarchy (``make hold-cells`` counts every module). The current density is lower because each rail stack
under its 2.8 um TopMetal1 straps has 7 cuts instead of 5. The spread is that of the own stage-slack
check on sign-off's slow parasitics. The run record ``2026-12-25-compact-layout.rst`` gives the
derivative's binding places in detail.

Comparison with release 1.1
===========================

``make release-compare`` built commit ``fb709fe`` in a scratch folder and compared it with this
run's ``xdn``. The final DEF files are equal byte for byte, 88,622,348 bytes with SHA-256
``2e40be0e9f33472fad5a14357a8ae13a4f4a5c01f564a7c7a31c4604066ebb21``, and the layout XOR of the two
GDS files is empty on all 34 layers:

.. code-block:: text

      50/0     187,359     187,359       0         0         0       0
      66/0     185,496     185,496       0         0         0       0
     189/4     199,226     199,226       0         0         0       0
     126/25           0           0       0         2         2       0
   release compare: PASS, DEF identical and XOR clean on every layer

Of the views of ``xdn``, the LEF, both Liberty models, the netlist, the router's SPEF, both SDC
files and the scan description equal those of release 1.1 byte for byte. Sign-off's two SPEF copies
differ in the 4 bytes of their date line, and the GDS in its header dates.

Own checks
==========

``make signoff`` and ``make signoff-compact`` ran the project's checks on each layout after its
sign-off, and every one passed:

=================================  ===============================  ===============================
check                              ``xdn``                          ``xdn_compact``
=================================  ===============================  ===============================
floorplan and outline              56.33% start, aspect 1.501       64.14% start, aspect 1.505
TopMetal2                          no shape on TopMetal2, TopVia2   no shape on TopMetal2, TopVia2
pipeline fanout                    21 leaf loads at most            21 leaf loads at most
scan chains and shift              8 chains, 2,058 bits, 0          8 chains, 2,058 bits, 0
                                   mismatches                       mismatches
stage-slack spread                 0.376 ns                         0.531 ns
clock report, register spread      0.189 ns slow, 0.079 ns fast,    0.238 ns slow, 0.096 ns fast,
and memory clock pin pairs         pairs within 0.1 ps              pairs within 0.1 ps
current density, workload          0.859                            0.587
memory test power                  75.9 mW against 62.2 mW          76.1 mW against 62.3 mW
current density, memory test       0.701                            0.536
bank read paths, slow              +0.578 ns functional, +0.609 ns  +0.669 ns functional, +0.523 ns
                                   memory test                      memory test
equivalence of the routed netlist  equivalent                       equivalent
undecided compare points           252, each in a covered cone      251, each in a covered cone
timing groups and capture          every group meets                every group meets
four-state runs                    12 passed                        12 passed
memory faults                      24 of 24 caught                  24 of 24 caught
equivalence with release 1.0       equivalent                       equivalent
unit benches and latencies         passed, 6 and 4 cycles           passed, 6 and 4 cycles
=================================  ===============================  ===============================

Views of the derivative
=======================

``make views`` wrote the derivative's views into ``build/xdn_compact/handoff/`` and passed its four
checks: the abstract and the GDS against the layout (outline 2,175.36 x 1,447.74 um, 70 pins,
supply pins on TopMetal1, nothing on TopMetal2), the netlist against the one that sign-off read
(66,836 instances), the generator line of all 11 files, and the Liberty models against the flat
block. The models agree with the flat block in hold within 0.0002 ns at both corners, and read
setup at most 0.113 ns (slow, ``s_axis_tdata[2]``) and 0.047 ns (fast) pessimistic. The GDS is
written without dates, and the candidate build of commit ``3bbd49d`` gave the same bytes.

====================  ===========  ================================================================
file                  bytes        SHA-256
====================  ===========  ================================================================
``xdn.gds``           86,697,650   d672919cf9953d6f37de08b9b3a5fb4a42f90073c008c1704b9becebe5d41d9e
``xdn.lef``           45,163       51f9141baa61fcd9261d335ed7415e419cde4c2ce9a206891c2c766e25d748f3
``xdn_slow.lib``      211,355      adb1a0aefdbc82606b10ed3df737e7d98d00ff08fccdd52915d74e07bbdfbe4b
``xdn_fast.lib``      214,734      2f5059e84153fa236ddfddbb385953f172517fd61697e36b8901eb16fb0387b0
``xdn.v``             12,326,328   bbd80e0bcc6d3b5a2541b8a07f18f2a804ad4e69c3eac9e0af3b711bb79e1193
``xdn.spef``          102,227,906  13d8b92dc416179bdb86d613bd4e36d6d52ec04f3df533c4a9f755a67c6d320a
``xdn_slow.spef``     76,016,868   0f267542294e293ff1e0629ae683f19cdf538fa524bdadcb0cacd93ccb3c05bb
``xdn_fast.spef``     76,016,868   956841f581d77805c200358a1c8010e58c6b5321fb6964c4ce31f54a10689de3
``xdn_func.sdc``      30,500       b541b1c15da8966699f6db9a10b67a6d8e2abc8234cc40240875bef877a764fc
``xdn_shift.sdc``     30,567       019a9a13b6e70f98521632a2dc5c41a4893d5fb0154b852ba715884f646989f1
``xdn_scan.txt``      653,809      1f53326c532a7b8d9d192d9db7d1ef93656f221c3d6801d45dc518331a16f46e
====================  ===========  ================================================================

Sign-off's two SPEF copies carry the run's date, so their sums change with every run.

After the release
=================

The commits after the release, up to ``9687608``, add the hold-cell count (``make hold-cells``) to ``make signoff`` and make
``make release-compare`` rebuild the current ``xdn`` first. ``make signoff`` for ``xdn`` ran again
on that commit, in the working build folder rather than a clean checkout, and ended in SIGNOFF PASS
with 30 checks passed, in 60.3 minutes:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xdn: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... power_mw=62.209 period_ns=8.695 setup_slack_ns=0.57816 hold_slack_ns=0.11572 ...
   hold cells: 2328 of 198925 components in build/flow/final.def

Every own check of ``make signoff`` passed. ``make signoff-compact`` then ran on the same commit and
build folder, which rebuilt the derivative from synthesis, and ended in SIGNOFF PASS with 30 checks
passed and every own check passing, in 57.8 minutes. Its figures equal the release run's:

.. code-block:: text

   SIGNOFF PASS xdn_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... die_area_um2=3.1494e+06 ... power_mw=62.29 period_ns=8.695 setup_slack_ns=0.52979 hold_slack_ns=0.055186 ...
   read paths: functional worst setup +0.669 ns at u_coef_mem/inv_rdata[26]$_DFF_PP0_/D
   hold cells: 953 of 162094 components in build/xdn_compact/flow/final.def

Not run
=======

CI (``make test``) builds and checks the placement of ``xdn`` only, so the derivative is checked
only by ``make signoff-compact``. The derivative's routed repair found its layout clean in its first
round, so its repair path ran only in the trial layouts of ``2026-12-25-compact-layout.rst`` and
``2026-12-26-compact-spine-140.rst``.
