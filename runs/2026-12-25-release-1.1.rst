===========
Release 1.1
===========

Release 1.1 is commit ``fb709fe``. The repository holds no tag for it, so whoever takes the
release tags it in their clone with ``git tag -a v1.1 fb709fe -m "xdn release 1.1"``. It was
built from a clean clone of that commit with an empty build folder, by ``make signoff`` and then
``make views``, on 15 cores with 6 sign-off jobs. The final DEF is byte for byte that of the
scratch build which the figure record ``runs/signoff.csv`` was taken from, since the flow repeats
exactly.

Release 1.1 adds the memory test and its ports, halves the pitch of the macro straps, fits the
placement estimate's wire values to sign-off's extraction, moves each memory clock buffer beside
its tree net, and repairs routed loads within 15% of their limit. The outline, the latencies and
the tile interval are those of release 1.0.

Run times
=========

============================================  =========
step                                          minutes
============================================  =========
synthesis to GDS                              3.3
sign-off (``signoff run``)                    50.4
own checks after sign-off                     15.7
``make views`` with its checks                0.8
============================================  =========

The own checks include the memory test's power and IR run (about 10 minutes).

Sign-off
========

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 434 s
   PASS  slack        39 of 39 items passed, 455 s
   PASS  ir           2 of 2 items passed, 2154 s
   PASS  rtl          7 of 7 items passed, 2289 s
   PASS  mutants      2 of 2 items passed, 2608 s
   PASS  drc          3 of 3 items passed, 3020 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xdn: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.0 figures come from its record (``2026-12-25-release-1.0.rst``).

=======================================  ========================  ========================
figure                                   release 1.0               release 1.1
=======================================  ========================  ========================
setup slack, ``func``, slow              +0.784 ns                 +0.578 ns
hold slack, slow and fast                +0.162 ns, +0.048 ns      +0.349 ns, +0.116 ns
setup slack, ``shift``, slow             +2.039 ns                 +1.541 ns
tile interval                            12,803 cycles             12,803 cycles
memory test                              none                      10,245 cycles
die area                                 3,581,324 um2             3,581,324 um2
IR drop, workload, VDD and VSS           0.067%, 0.100%            0.069%, 0.104%
power on the workload, typical           62.9 mW                   62.2 mW
cells, synthesized and placed            52,692 and 64,193         53,301 and 67,331
routed utilization                       59.47%                    59.98%
coverage, lines and branches             99.4%, 98.0%              99.6%, 98.8%
mutants caught, all and control          27 of 30, 18 of 20        27 of 30, 18 of 20
sign-off clock skew, slow                not recorded              0.180 ns
DRC markers, LVS                         0, pass                   0, pass
=======================================  ========================  ========================

The setup slack is lower on the memory read paths. The worst path runs from a coefficient
bank's read data, which now also drive the memory test's compare logic, into the blend's
reference register. Hold is higher
at both corners since the ECO of this release raises every hold slack to 0.1 ns at the flow's
extraction. The shift mode's setup slack is the bound on ``rst_n`` through the test-mode bypass,
which now also reaches the memory test's registers. Coverage counts the memory test's lines too.
The mutant draws changed with the RTL. The five survivors and their proofs are in
``doc/verification.rst``.

Own checks
==========

``make signoff`` ran the project's checks on the same layout after sign-off, and every one
passed:

====================================  ===========================================================
check                                 result
====================================  ===========================================================
floorplan and outline                 die 2,316.48 x 1,546.02 um, 56.33% start, aspect 1.501
TopMetal2                             no shape on TopMetal2 or TopVia2
pipeline fanout                       21 leaf loads at most
scan chains and shift                 8 chains of 1,577 or 1,578 flops, 2,058 bits, 0 mismatches
stage-slack spread                    0.376 ns, sign-off's slow parasitics, clocks propagated
clock report                          register spread 0.189 ns slow, 0.079 ns fast, memory clock
                                      pin pairs within 0.1 ps
current density, workload             worst ratio 0.859, Via1 to Via4 of a VSS rail stack
memory test power and IR              75.9 mW against 62.2 mW, drop 0.073% VDD and 0.085% VSS
current density, memory test          worst ratio 0.701, Via4 of a VSS rail stack
equivalence of the routed netlist     equivalent to the RTL with scan held off
undecided compare points              all 252 in the cone of an output or memory input
timing groups and capture             every group meets in modes ``func`` and ``shift`` and in
                                      capture, at slow and fast
four-state runs                       12 passed, 0 failed
memory faults                         24 faults, each setting only its memory's fail bit
equivalence with release 1.0          equivalent, 28 output bits and 1,752 memory input pins
unit benches and latencies            all passed, stabilizer 6 cycles, blend 4 cycles
====================================  ===========================================================

Views
=====

``make views`` wrote the views into ``build/handoff/`` and passed its four checks: the abstract
and the GDS against the layout (70 pins, supply pins on TopMetal1, nothing on TopMetal2), the
netlist against the one that sign-off read (67,337 instances), the generator line of all 11
files, and the Liberty models against the flat block. The models agree with the flat block in
hold within 0.0002 ns at both corners, and read setup at most 0.128 ns (slow) and 0.048 ns
(fast) pessimistic, at ``s_axis_tdata[1]``. The scan description holds the memory test's 66
flops.

==================  ===========  ================================================================
file                bytes        SHA-256
==================  ===========  ================================================================
``xdn.gds``         89,406,682   3e1bb06b738b67b09ac84ded1b09fe18f221d4fb3f7f565ca1ceb04fdf597690
``xdn.lef``         46,083       81cba0fbe358fe3b47bf7cb33256d0ce3a3ff65f92e4b5f29bd2ebcdc8e12aa3
``xdn.v``           12,327,166   b279e48673f69945b8df8cb8cf9271fb84a8ccd04c25f6d7d00029b9be7cea95
``xdn.spef``        99,557,871   b8471300445caeb628b1ebfdc578086fa69a85e8a171989a30c7216c37c44a66
``xdn_slow.spef``   76,423,234   3e3d12a0c9a141476fea72d3b2662836deb853a16a7e894ad76b95c7ab157e5f
``xdn_fast.spef``   76,423,234   e731e3db34b65396aa3593d0936654b75a16405f4ab86a1a76f1cf9c834544d8
``xdn_slow.lib``    209,805      0f11521c1824764b28261ef1f70aeaf29c8e38b91d478763e3a0a30cf5f9b54d
``xdn_fast.lib``    214,596      e9ed0a6fcf1b87510edb7b6bf8aa563273de33b0c88f88191ce2869f8f1bcca4
``xdn_func.sdc``    31,564       3215f4c62d7f23dbe512894fd9d4915df858269d012ca00472bad540bcd5163b
``xdn_shift.sdc``   31,631       82f7bd0639df3ab6bcb347cc5907150136e94a50f6c48e56e40c6c9409e59125
``xdn_scan.txt``    653,809      2a7491c3b9f548ae354fe2afbb51e7af524cf49b7cf1393bf1d8c3322a2461e3
==================  ===========  ================================================================

The GDS, SPEF and netlist are not committed. ``make signoff`` and ``make views`` on commit
``fb709fe`` rebuild them.

Runs before the release
=======================

A whole ``make signoff`` on the 1.1 RTL with release 1.0's flow passed every check but
``record``, whose figures had moved with the new RTL (setup slack 0.599 ns against 0.784 ns
recorded). A second run, on the layout with the fitted wire values and the halved macro strap
pitch, failed ``electrical`` at the slow corner:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 252 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_dwt_fwd/u_line_buffer/u_macro/A_DOUT[22] 64.67 fF (at most 64)

The flow's own extraction read 58.0 fF on that pin, and sign-off reads the slow corner's wires
at 1.12 times the kit's nominal capacitance. The memory outputs now also feed the memory test's
compare logic, which left this one pin within 10% of its limit. The ECO now treats a load within
15% of its limit as a violation and repairs it with that margin, and it raises hold to the flow's
margin on the way (3,235 nets routed again). That run was stopped at its design rule check.
Sign-off's ``electrical``, ``slack``, ``clocks`` and ``routing`` items passed on the repaired
layout, and the figure record was renewed from it with ``--record`` before the release run.

Continuous integration
======================

``.ci/run`` passed on the same commit in a fresh clone with an empty HOME, in 1,273 s, while
the release's sign-off ran beside it on the same machine.

What stays open
===============

The README lists what this release leaves open or shows only in part.
