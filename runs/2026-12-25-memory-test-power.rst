========================================
Memory test power beside the workload's
========================================

The memory test of release 1.1 runs all six memories from one address stream, so its power and
its IR drop can exceed the workload's. This record gives both on one layout, the drop at the
larger power, and what the power analysis leaves out for the memories.

Runs
====

The layout was built with ``make gds THREADS=4`` from commit ``dacef4d``, whose RTL holds the
memory test. The build folder was empty, and synthesis to GDS took 2.8 minutes (the routing and
routed repair steps use their own 8 threads). The router's own figures for the final layout are
setup +0.584 ns, hold +0.067 ns and 2,098,405 um2 with 0 router violations. ``make
check-supply-feed`` confirmed that the 240 VDD and 217 VSS feed points match its straps.

Both power runs read the same final DEF and ran side by side, each with 4 jobs:

.. code-block:: text

   signoff run signoff/xdn.toml --only power,ir -D power_run="+memory_test_only" --out build/so_memory_test_power -j 4
   signoff run signoff/xdn.toml --only power,ir --out build/so_workload_power -j 4

============================  ==========  =====================================================
run                           minutes     activity
============================  ==========  =====================================================
``so_memory_test_power``      7.7         ``+memory_test_only``, 10,281 cycles, of which 10,245
                                          are the memory test
``so_workload_power``         8.3         the sustained workload, 79,916 cycles
============================  ==========  =====================================================

``make memory-test-power WORKLOAD_POWER_DIR=build/so_workload_power`` then repeated the memory
test's run in 10.9 minutes, beside other jobs, and gave the same figures to the last digit. A
second ``make memory-test-power``, with the current-density check below added, took 11.1
minutes, gave the same figures again and failed on that check.

Sign-off's IR check follows ``power_run``. Each rail's analysis script in the two runs carries
different instance powers (bank 0 takes 7.77 mW in the memory test and 1.11 mW in the workload),
and the memory test's worst VDD drop lies on bank 3. The figures below are therefore sign-off's
own for both activities, and the project ran no analysis of its own.

Results
=======

``make memory-test-power`` prints:

.. code-block:: text

   ===================  ============  ============  ===========
   figure               workload      memory test   larger
   ===================  ============  ============  ===========
   total power, mW      62.23         76.02         memory test
   macro power, mW      11.56         32.40         memory test
   IR drop VDD, % (mV)  0.077 (0.93)  0.163 (1.95)  memory test
   IR drop VSS, % (mV)  0.106 (1.27)  0.089 (1.07)  workload
   ===================  ============  ============  ===========

   At the larger power (memory test, 76.02 mW) VDD drops 0.163 % (1.95 mV, at most 3 %) at u_coef_mem/u_bank3/u_macro.
   At the larger power (memory test, 76.02 mW) VSS drops 0.089 % (1.07 mV, at most 3 %) at clkbuf_21_3__f_clk.

The lines of sign-off's report for the memory test:

.. code-block:: text

   PASS  power        3 of 3 items passed, 190 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 463 s
   total: 76.02 mW on the run +memory_test_only, mode func, corner typ_1p20V_25C
   drop/VDD: 0.16292 % (at most 3), 1.95 mV at u_coef_mem/u_bank3/u_macro (1600.88, 1173.02)
   drop/VSS: 0.088833 % (at most 3), 1.07 mV at clkbuf_21_3__f_clk (1195.64, 392.817)

The memory test's power is the larger by 13.8 mW. The memories take 32.4 mW of it against
11.6 mW in the workload, and the logic takes less, because the functional units are held in
reset. Its VDD drop sits on a coefficient bank's supply pins. Its VSS drop is below the
workload's, whose worst VSS point lies in the forward engine's level 1. Every drop stays below
a tenth of the 3% limit. The power is that of the typical corner, as in the workload's figure.

Memory power from state-dependent tables
========================================

The memories' Liberty gives the clock pin's energy for each state of the enables (for the
512x64 banks, 80.0 pJ for a write and 68.9 pJ for a read at the typical corner). The power
analysis takes the probability of a state as the product of the enables' separate duty
cycles, as if they were independent. In the memory test they are not. On a bank the memory
enable is high in 99.6% of the cycles and the write and read enables each in 49.8%, never
together, so the analysis gives a quarter of the cycles to a write and read at once (91.4 pJ)
and a quarter to neither (0 pJ). On a line buffer each port's memory enable is its read or
write enable, high in 24.9% of the cycles, so the analysis counts 6.2% of the cycles as
accesses where 24.9% are.

From the same duty cycles and the Liberty energies, the clock pins draw 8.53 mW on each bank
against the analysis's 6.86 mW, and 1.70 mW on each line buffer against 0.44 mW. The
memory test's power is therefore about 9.2 mW higher than the run gives, about 41.6 mW in the
memories and 85.2 mW in all. These are estimates by hand, not figures of a run. A third run
added the missing power to each macro instance (1.666 mW to each bank and 1.261 mW to each line
buffer, through ``[power] macro_mw`` in a configuration that includes ``signoff/xdn.toml`` and
was not committed) to give the drop at that power. It took 10.4 minutes beside other jobs:

.. code-block:: text

   total: 85.21 mW on the run +memory_test_only, mode func, corner typ_1p20V_25C
   drop/VDD: 0.19767 % (at most 3), 2.37 mV at u_coef_mem/u_bank3/u_macro (1600.88, 1173.02)
   drop/VSS: 0.088833 % (at most 3), 1.07 mV at clkbuf_21_3__f_clk (1195.64, 392.817)

The memories then take 41.6 mW. The VDD drop rises to 0.198%, still a fifteenth of the limit.
The worst VSS point lies among the logic, far from the memories and behind the feed points, so
it does not move. Bank 3's VSS pins rise from 0.07 mV in the workload to 0.56 mV.

The workload's memory power rests on the same approach. Its line buffers' enables are tied
in the same way (duty 0.961 forward, 0.388 and 0.240 inverse), which leaves out about 1.7 mW,
and the banks' share depends on how the write enable lines up with the memory enable, which
the duty cycles do not tell. The memory test stays the larger of the two by any of these
figures.

Current density at the memory test's currents
=============================================

The currents of the memory test's IR analysis were checked with the project's current-density
check, as ``make check-current-density`` does for the workload:

.. code-block:: text

   Via4       VDD     12090     0.29890   18 cuts    0.01661   0.0144 mA/cut   1.150  via4_5_2810_1600_3_6_480_480 at (728.635, 1229.120) (LEF limit)
   FAIL Via4 of VDD over the limit: 0.01661 mA/cut against 0.0144, ratio 1.150, via4_5_2810_1600_3_6_480_480 at (728.635, 1229.120)
   FAIL Via4 of VDD over the limit: 0.01628 mA/cut against 0.0144, ratio 1.128, via4_5_2810_1600_3_6_480_480 at (1588.005, 1229.120)
   FAIL current density: 0 wire segments and 4 vias over the limit

The four vias join the Metal5 macro straps to the Metal4 supply pins of banks 2 and 3, at
y = 1,229 and 1,269 um. The worst carries 0.30 mA in 18 cuts. The check reads the
technology LEF's cut limit per square micron of cut (14.4 uA a cut), which is 28 times stricter
than the process specification's 0.4 mA a cut. By the specification's figure the ratio is
0.04. The workload's currents on the same layout pass, with a worst ratio of 0.843 on the Via1
to Via4 stack of a VSS rail at (1157.20, 234.36). ``make memory-test-power`` now runs the check on the memory test's currents too. At the
estimated 85.2 mW, from the third run's currents, eight such vias on banks 2 and 3 are over the
limit and the worst reaches 1.396.

Macro straps at 20 um
=====================

The macro straps were then moved from a pitch of 40 um to 20 um (``flow/settings.tcl``), which
doubles the Via4 crossings of each memory supply pin. The layout was rebuilt from that change
alone and both runs repeated on it (``make workload-power``, then ``make memory-test-power``):

==================================  ============  ============
figure, memory test                 pitch 40 um   pitch 20 um
==================================  ============  ============
total power, mW                     76.02         76.03
IR drop VDD, %                      0.163         0.077
IR drop VSS, %                      0.089         0.088
worst current-density ratio         1.150 (Via4   0.712 (Via4
                                    of VDD at     of VSS in a
                                    bank 2)       rail stack)
worst ratio of the workload         0.843         0.836
==================================  ============  ============

The macro vias are no longer the worst. Since the estimated 85.2 mW adds current only at the
memories, whose vias read 1.396 at the old pitch, they stay near 0.7 at the new one. That
figure is scaled from the old pitch and was not run. The release run gives the final figures
on the release layout, which has the calibrated clock tree as well.

Not run
=======

The whole ``make signoff`` was not run, so the comparison inside it, which reads the workload's
figures from the whole sign-off run, has not been seen to run there. ``make checks-bad`` ran the
new case first (``make memory-test-power-bad``, passed) and then stopped at the coefficient
memory's unit bench, which does not yet build with the memory test's ports, so the cases after
that one were not run. The power covers the typical corner without glitches, and the memory
test's window includes 36 cycles of reset and quiet output around the test.
