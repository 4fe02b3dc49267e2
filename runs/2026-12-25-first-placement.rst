First placement
===============

The 32-entry netlist was taken through floorplan, scan swap, power grid and placement, with scan
chains stitched, clock gates in, 5% derates and 0.26 ns of setup uncertainty, on parasitics estimated
from the placement and ideal clocks. Placement is judged at the slow corner.

The floorplan is sized from the netlist: flops at their scan cells' area plus the macros, at 56%, with
a 1.5:1 core. The channel between the bank rows holds the cells of its units at the free core's
density (see ``flow/settings.tcl``).

=================================  ====================================================
figure                             value
=================================  ====================================================
netlist                            52,719 cells, 12,174 registers
core                               2,284.32 x 1,523.34 um (die 2,303.52 x 1,538.46 um)
starting utilization               55.97% (1,154,804 um2 of cells with scan flops)
placed utilization                 57.52% (2,001,464 um2 with the macros)
channel                            752.22 um for 749,603 um2, bands 192.78 um
channel and rest of core density   46.8% and 47.2%
=================================  ====================================================

First run and its fix
---------------------

The first run (55,723 cells, ``repair_design`` only) missed setup on the general read path of the
coefficient memory:

.. code-block:: text

   worst slack max -0.130
   tns max -0.243
     6.632  u_coef_mem/u_bank2/u_macro/A_DOUT[41] (RM_IHPSG13_1P_512x64_c2_bm_bist)
     0.816  u_coef_mem/_2865_/Y (sg13g2_a22oi_1)   load 0.078 pF, slew 1.034 ns
     8.170  u_coef_mem/inv_rdata[41]$_DFF_PP0_/D   required 8.040

The cause was in the flow. The memory's access takes 6.63 ns at the slow corner with the derate, and
the first bank-select gate, a minimum-size cell, drove 780 um of wire to the capture register. The
placement stage now runs ``repair_timing -setup`` after ``repair_design``. The read path then met with
0.56 ns, and the worst slack of the design became positive.

Result
------

=====================  ==========  ==========
figure                 first run   final run
=====================  ==========  ==========
setup WNS, ns          -0.130      +0.594
setup TNS, ns          -0.243      0
hold WNS, ns (ideal)   -0.674      -0.670
hold TNS, ns           -31.9       -31.4
overflow, tracks       1           0
=====================  ==========  ==========

The first run's hold and overflow were read from its saved database afterwards. The final run also
includes the changes of the channel record (no density limit in the channel,
cells spread evenly) and the grid record (Metal5 straps in the core).

The closest setup paths at the slow corner, none failing:

=========================================  ==================================  =====  =====  =====
end registers                              start registers                     slack  gates  logic
=========================================  ==================================  =====  =====  =====
``u_blend/blend_s4_data``                  ``u_blend/blend_s3_bypass``         0.594     40   6.28
``u_inv_stabilizer/istab_s5_gained_high``  ``istab_s4_level``                  0.597     34   6.16
``u_coef_mem/blend_in_ref``                ``u_bank2/u_macro/A_DOUT``          0.645      2   0.17
``u_inv_stabilizer/istab_s3_square_high``  ``istab_s2_high``                   0.658     35   6.07
``u_stabilizer/stab_s5_root``              ``stab_s4_radicand``                0.678     49   6.40
``u_stabilizer/stab_s1_radicand``          ``stab_s0_gain``                    0.683     37   5.78
``u_inv_stabilizer/istab_s1_scaled_low``   ``u_dwt_inv/u_inv_l1/inv_s5_data``  0.690     36   6.02
``u_coef_mem/inv_rdata``                   ``u_bank0/u_macro/A_DOUT``          0.708      4   0.26
=========================================  ==================================  =====  =====  =====

Slack and logic are in ns. The arithmetic stages carry 5.8 to 6.4 ns of logic in 34 to 49 gate
levels, and the clock tree and routed wires have yet to take their share from them. The bank reads
carry the memory's 6.79 ns access and up to 1,100 um of wire from the upper banks.

Hold is estimated on ideal clocks. 95 endpoints miss at the fast corner, all of them memory inputs:
31 ``B_DIN`` of the inverse line buffer, 31 ``A_DIN`` of bank 3, and the data and address pins of the
forward line buffer. The memories ask up to 0.97 ns of hold at the slow corner. Hold repair belongs
to the clock tree stage.

The reset tree that repair built reaches the far flops through up to 35 buffers (6.4 ns). Recovery
meets with 1.67 ns.

Congestion
----------

A trial global route with the routing stage's layer adjustments (Metal2 65%, Metal3 50%, Metal4 and
Metal5 15%) ends without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          244039         85171           34.90%             0 /  0 /  0
   Metal3          424736        146500           34.49%             0 /  0 /  0
   Metal4          590604        132644           22.46%             0 /  0 /  0
   Metal5          856175        138940           16.23%             0 /  0 /  0
   Total          2115554        503255           23.79%             0 /  0 /  0

The fullest area, at (1728, 504) um in the channel, asks for 99% of what detailed routing can fill.

.. image:: 2026-12-25-first-placement-density.png
   :alt: placement density of the first placement

.. image:: 2026-12-25-first-placement.png
   :alt: the first placement

Other checks
------------

The floorplan and scan check passed (8 chains of 1,532 to 1,533 flops), the pipeline fanout check gave
at most 21 leaf loads, the placed netlist was proved equal to the RTL, and the early sign-off passed
its lock, sdc, constrained and exceptions checks.

What was not checked
--------------------

No clock tree was built and nothing was routed, so clock skew, hold repair, routed parasitics and DRC
are still open. The memories' timing comes from the kit's slow and fast Liberty.
