Clock tree
==========

The clock tree was built on the placed 32-entry netlist of the first placement (52,719 cells, 12,174
registers, 107 clock gates), with both modes and both corners loaded. Each trial built the tree, read
the constraints again with the tree in place, so that the port budgets count from the mean register
arrival, and repaired setup and then hold with a margin of 0.1 ns on estimated wires. The figures are
those of the slow corner after repair, from ``build/p3/flow/reports/cts_timing.rpt`` and the tree
builder's own summary (``CTS-0901``).

Leaves drive at most 8 sinks, the kit's fanout limit, and skew is bounded at 0.15 ns. The memories'
clock pins are taken off the clock before the tree is built and are then hung on the register tree,
each through a ``sg13g2_buf_4`` beside its pin, at a tree net that reaches them 0.5 ns before the mean
register arrival. The memory inputs ask up to 0.97 ns of hold at the slow corner and have several ns
of setup to spare, and the read paths from the memories to the capture registers are the tightest
in the block, so the early memory clock helps both.

Trials
------

==========================================  ======  ===============  =====  ======  ============
cells and buffer distance                   levels  latency, ns      setup  hold    hold buffers
==========================================  ======  ===============  =====  ======  ============
all buffers and inverters, 151 um           44      3.32 to 3.45     0.494  0.100   787
buf and inv of size 4 to 16, 151 um         36      2.70 to 2.84     0.851  0.100   227
inv of size 4 to 16 only, 151 um            27      1.78 to 1.97     0.701  0.100   460
buf and inv of size 4 to 16, 250 um         21      1.82 to 1.93     0.937  0.100   170
buf and inv of size 4 to 16, 350 um         22      2.05 to 2.15     0.715  0.100   281
buf and inv of size 4 to 16, 500 um         19      1.88 to 1.99     0.722  0.100   396
==========================================  ======  ===============  =====  ======  ============

The tree builder takes no less than 40 rows (151.2 um) between buffers. With the kit's weakest
cells allowed it built a tree 44 levels deep, and the 5% derates on 3.4 ns of insertion delay cost
setup time and hold buffers. The size 4 to 16 cells at 250 um gave the shallowest tree, the best
setup and the fewest hold buffers, and the flow keeps them (``cts_cells`` and ``cts_buffer_distance``
in ``flow/settings.tcl``). A further skew bound of 0.1 ns changed nothing.

Tree of the signed-off netlist
------------------------------

The netlist that went on to the last sign-off (52,698 cells, 12,558 registers) gave this tree. The
spread is that of the registers' clock arrivals, each taken midway between its early and late arrival
with derates, from ``make clock-report`` and, for the routed layout, ``make check-final-clock``:

===================================  ===========  ===========  ============  ============
figure                               tree, slow   tree, fast   routed, slow  routed, fast
===================================  ===========  ===========  ============  ============
mean insertion delay, ns             2.095        0.937        1.922         0.830
register spread, ns                  0.135        0.089        0.237         0.091
gated against free registers, ns     +0.005       +0.006       -0.004        +0.002
memories against the mean, ns        -0.49/-0.38  -0.22/-0.16  -0.46/-0.35   -0.19/-0.15
worst slew on the tree, ps           179          103          179           82
===================================  ===========  ===========  ============  ============

The tree had 23 levels and 2.03 to 2.16 ns of insertion delay by the tree builder's own count, and
repair added 193 hold buffers. The routed figures take the flow's own extraction. The branches
behind the clock gates are balanced against the free ones to within 6 ps. The constraints set no
clock-path slew limit, so the clock report states the slews without judging them. Sign-off holds the
register clock pins to 150 ps at the typical corner.

Not done
--------

The spread grows from 0.14 to 0.24 ns at the slow corner between the tree and the routed layout. The
cause was not traced. Setup and hold met at sign-off all the same (see the sign-off record).
