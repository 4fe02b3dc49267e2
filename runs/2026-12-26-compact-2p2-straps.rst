Compact derivative with 2.2 um TopMetal1 straps
===============================================

The derivative's TopMetal1 straps are 2.8 um wide (``flow/xdn_compact.tcl``), chosen from the plan's
estimate that 2.2 um straps would put the worst Via1 to Via4 stack at 1.03 of its cut limit on the
workload. The release 1.2 layout gave 0.587 with 7 cuts a stack, and the same stack current over the
5 cuts of a 2.2 um strap gave an estimate of about 0.82. That estimate had not been measured. This
trial builds the derivative with 2.2 um straps and measures it. It does not change the derivative.

How it was run
==============

A scratch checkout of commit ``a89827b``, whose flow equals that of release 1.2 (``50847d6``), with
one local change, ``set top_strap_width 2.2`` in ``flow/xdn_compact.tcl``, and an empty build folder:

.. code-block:: text

   make CONFIG=xdn_compact gds THREADS=4                     6.2 min, every stage from synthesis
   make CONFIG=xdn_compact check-supply-feed
   make CONFIG=xdn_compact workload-power THREADS=8           power and ir only
   make CONFIG=xdn_compact check-current-density SIGNOFF_DIR=build/xdn_compact/so_workload_power
   make CONFIG=xdn_compact memory-test-power THREADS=4 \
        WORKLOAD_POWER_DIR=<release 1.2 run>/build/xdn_compact/so_full

The memory test run compared its power with the release 1.2 workload run. Its current-density
check reads only its own currents, on the trial's layout. The workload's power and IR drop of the
trial were then compared with the trial's own memory test run by ``scripts/memory_test_power.py``.
A first workload run failed to start, because it was started in the same build folder at the same
time as the memory test run and the two raced on a stage stamp. It was run again alone.

Layout
======

The strap centres do not move with the width, so the feed points in ``signoff/xdn_compact.toml``
still match (``PASS the feed points in signoff/xdn_compact.toml match the layout's straps``). The
flow's stage lines, beside those of the release 1.2 build of the derivative:

============================================  ==============  ==============
figure                                        2.8 um (1.2)    2.2 um (trial)
============================================  ==============  ==============
global route overflow, tracks                 29              32
after the repair on the global routes         7               12
detailed route violations                     0               0
routed repair, round 1, setup on sign-off's   +0.523 ns       +0.573 ns
routed repair, round 1, hold on sign-off's    +0.055 ns       +0.058 ns
routed repair rounds to a clean extraction    1               1
final, setup / hold, flow's extraction        +0.519 / 0.063  +0.568 / 0.062
final design area, um2                        2,113,304       2,116,381
============================================  ==============  ==============

Supply
======

``make CONFIG=xdn_compact check-current-density`` on the workload's currents (62.28 mW):

.. code-block:: text

   Via4       VDD     13742     0.05945    5 cuts    0.01189   0.0144 mA/cut   0.823  via4_5_2200_440_1_5_410_410 at (1119.400, 366.660) (LEF limit)
   TopMetal1  VSS      9967     0.60740  2.200 um    0.27609  15.0000 mA/um    0.018  (401.200, 137.560) TopMetal1 to (401.200, 150.000) TopMetal1 in stripe 2.20 um (specification and LEF limit)
   PASS current density: worst ratio 0.823 on Via4

and on the memory test's currents (76.14 mW):

.. code-block:: text

   Via4       VDD     13742     0.05394    5 cuts    0.01079   0.0144 mA/cut   0.747  via4_5_2200_440_1_5_410_410 at (1119.400, 366.660) (LEF limit)
   PASS current density: worst ratio 0.747 on Via4

=====================================  ===============  ===============
figure                                 2.8 um (1.2)     2.2 um (trial)
=====================================  ===============  ===============
current density, workload              0.587, 7 cuts    0.823, 5 cuts
current density, memory test           0.536            0.747
worst stack current, workload          0.05937 mA       0.05945 mA
IR drop VDD, workload / memory test    0.112 / 0.100%   0.127 / 0.115%
IR drop VSS, workload / memory test    0.090 / 0.087%   0.110 / 0.106%
=====================================  ===============  ===============

The worst stack is the same one, at (1119.400, 366.660), and carries nearly the same current in
both layouts, so the ratio follows the cut count: 0.587 x 7 / 5 = 0.822. The measured 0.823 agrees
with the estimate. The plan's 1.03 assumed that every stack's current rises with the cells' local
density. The measured worst stack carries 0.05945 mA against 0.062 mA in release 1.1.

Result
======

With 2.2 um straps the derivative passes the current-density check at both activities, with a worst
ratio of 0.823 on the workload. The 2.8 um straps were not needed for the limit. They keep 0.41 of
margin instead of 0.18, and the IR drop is 0.015 points lower on VDD. The derivative keeps its
2.8 um straps, since release 1.2 was signed off with them.

Not run
=======

Only the power and IR items of sign-off ran on the trial's layout. Its DRC, LVS, timing, antenna and
every other item were not run, and none of its figures stands for a signed-off layout. The
current-density limits are those of 105 C, as in every other run of the project.
