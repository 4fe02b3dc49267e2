==================================
Stage balance of the two pipelines
==================================

The first placement met setup with +0.594 ns, but the arithmetic stages of the stabilizer and
the blend were uneven. ``scripts/stage_slack.py`` on that placement read a spread of 1.327 ns
against the 1.0 ns limit on routed slack:

.. code-block:: text

   blend_s1     1.921
   blend_s4     0.594
   FIGURE stage_slack_spread_ns 1.327
   FAIL the arithmetic stages' worst slacks spread over 1.327 ns, more than 1.0 ns

Blend stage 1 held only a subtraction, a magnitude and a select, while stage 4 held the gain
multiply, the bypass gain, the reference add and the rounding. The root of the stabilizer was
split 6, 3, 2 and 3 bits over stages 2 to 5, so stages 2 and 4 were light.

Fix
===

The blend now forms 3d and 3 times the level in stage 1 and multiplies in base-4 rows (0, x,
2x, 3x) in stages 2 and 4, with the reference add folded into stage 4's sum. The root resolves
7, 3 and 3 bits in stages 2 to 4, and stage 5 starts the scale product. The inverse
stabilizer, which is outside the rule, gained an input register and a stage for margin (8
cycles). Latencies stay at 6 (stabilizer) and 4 (blend).

Result
======

Placement at the slow corner with OCV and uncertainty, scan flops and clock gates in, from
``make ci-flow`` on the RTL of commit ``ae5c32e``:

==========  ======  ======
stage       before  after
==========  ======  ======
blend_s1    1.921   0.635
blend_s2    0.984   0.978
blend_s4    0.594   0.664
stab_s1     0.684   0.736
stab_s2     1.165   0.798
stab_s3     0.846   0.927
stab_s4     1.288   0.644
stab_s5     0.679   0.871
stab_s6     0.756   0.844
spread      1.327   0.343
==========  ======  ======

The worst setup slack at placement moved from +0.594 to +0.575 ns and now lies on the
reference read into ``u_coef_mem/blend_in_ref``. The largest pipeline fanout is 21 leaf loads.
The same RTL gave spreads between 0.343 and 0.568 ns over four placements while the layout
scripts changed, so the routed figure has to be measured on the routed design.
