===========
Release 1.0
===========

Release 1.0 is commit ``b0e6715``. The repository holds no tag for it, so whoever takes the
release tags it in their clone with ``git tag -a v1.0 b0e6715 -m "xdn release 1.0"``. It was built from a clean clone of that
commit with an empty build folder, by ``make signoff`` and then ``make views``, on 15 cores with
6 sign-off jobs. The synthesized netlist and the final DEF are byte for byte those of the
release candidate (``2026-12-25-release-candidate.rst``), since the flow repeats exactly.

Run times
=========

============================================  =========
step                                          minutes
============================================  =========
synthesis to GDS                              2.1
sign-off (``signoff run``)                    52.0
own checks after sign-off                     3.5
``make views`` with its checks                0.4
============================================  =========

Sign-off
========

.. code-block:: text

   PASS  slack        39 of 39 items passed, 268 s
   PASS  ir           2 of 2 items passed, 1535 s
   PASS  rtl          7 of 7 items passed, 2280 s
   PASS  mutants      2 of 2 items passed, 2330 s
   PASS  drc          3 of 3 items passed, 3118 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS xdn: 30 passed; not applicable: frozen, rebuilt, levels, faults

=====================================  ================================================
figure                                 value
=====================================  ================================================
setup slack, ``func``, slow            +0.784 ns
hold slack, slow and fast              +0.162 ns, +0.048 ns
setup slack, ``shift``, slow           +2.039 ns (the bound on ``rst_n``)
tile interval                          12,803 cycles (goal at most 13,200)
die area                               3,581,324 um2 (goal at most 3,581,325)
IR drop at the chip grid's crossings   0.067% on VDD, 0.100% on VSS
power on the workload, typical         62.9 mW
cells, synthesized and placed          52,692 and 64,193, fill not counted
routed utilization                     59.47%
coverage                               99.4% of lines, 98.0% of branches
mutants caught                         27 of 30 overall, 18 of 20 in control logic
DRC markers, LVS                       0, pass
=====================================  ================================================

Own checks
==========

``make signoff`` ran the project's checks on the same layout after sign-off, and every one
passed:

====================================  ===========================================================
check                                 result
====================================  ===========================================================
floorplan and outline                 die 2,316.48 x 1,546.02 um, 56.02% start, aspect 1.501
TopMetal2                             no shape on TopMetal2 or TopVia2
pipeline fanout                       21 leaf loads at most
scan shift                            2,060 bits through 8 chains, 0 mismatches
stage-slack spread                    0.321 ns, sign-off's slow parasitics, clocks propagated
clock report                          register spread 0.237 ns slow, 0.091 ns fast
current density                       worst ratio 0.728, Via1 to Via4 of a VSS rail stack
equivalence of the routed netlist     equivalent to the RTL with scan held off
undecided compare points              all 253 in the cone of an output or memory input
four-state runs                       11 passed, 0 failed
unit benches and latencies            all passed, stabilizer 6 cycles, blend 4 cycles
====================================  ===========================================================

Views
=====

``make views`` wrote the views into ``build/handoff/`` and passed its four checks: the abstract
and the GDS against the layout (62 pins, supply pins on TopMetal1, nothing on TopMetal2), the
netlist against the one that sign-off read (64,199 instances), the generator line of all 11
files, and the Liberty models against the flat block. The models differ from the flat block by
at most 0.081 ns in setup and 0.075 ns in hold at the slow corner, and 0.057 ns and 0.045 ns at
the fast corner, all at ``s_axis_tdata[9]``, within the tolerance of 0.1 ns.

==================  ===========  ================================================================
file                bytes        SHA-256
==================  ===========  ================================================================
``xdn.gds``         86,404,166   bf7dcf6c3aed389dc8d78ec89a038bf2bcd84a6cd870bad03212c341d960cb30
``xdn.lef``         41,942       722f59bdf9dcb6309d7c0d706e6f26e2c57901acc700607f64ee309b675763f6
``xdn.v``           11,996,935   ed8a69fa1a99742f831d1616c465ec530a44b22524102589fdfb3d9a2194c875
``xdn.spef``        96,683,797   915adf3c6a5a1378a6ae1c89cf2bb0bddb17b21eebd50f206930bd146eb6a536
``xdn_slow.spef``   73,791,351   3ca8dc6e9456f91722356ed7d71ca553fbc2fad5e0068c6ec337ec37c34109ef
``xdn_fast.spef``   73,791,351   89d8a84facb096f4d6c1620e913779f2f155660571208c6e3867f216287d09e0
``xdn_slow.lib``    189,904      94158a993aa6e8f21a5650d031126d9cd6d10e1f08db696e6de9bda26fb5f3a9
``xdn_fast.lib``    189,706      6de2d90baeef42285512aad2d8ed6f4522eae56e40839784ccbbe390c91b9457
``xdn_func.sdc``    28,809       db628fb5e33ef07a4b652eac7dfa3e2a71cf7be9acfddab26e6f23aa69a45b98
``xdn_shift.sdc``   28,868       bae646ae5fdfd90b91cdf3953b109fb2eed6f501c26663bded2f8d6435441310
``xdn_scan.txt``    650,734      6c35c463e892bfce2a22fb1c06d051b7159c1ad2500512cb67a07682ade67d5c
==================  ===========  ================================================================

The GDS, SPEF and netlist are not committed. ``make signoff`` and ``make views`` on commit
``b0e6715`` rebuild them.

Continuous integration
======================

``.ci/run`` passed on the same commit in a fresh clone with an empty HOME, in 997 s.

What stays open
===============

The README lists what this release leaves open or shows only in part: the premise of the
write-back queue's mutant proof, the single front end behind the proof of the 253 compare
points, current density at 105 C only, the IR drop for an assumed chip grid, the routed clock
spread, the memory arrays and their neighbouring logic outside scan, the missing fill, and the
models' hold on the long west input wires.
