==================
Routed clock skew
==================

On the frozen block, the spread of the clock arrival over the 12,558 registers grows from
0.135 ns on the built tree to 0.237 ns once routed, at the slow corner. At the fast corner it
stays at 0.09 ns. Sign-off's hold slack at the fast corner is +0.048 ns. This record traces the
growth and tries the routing fix.

Trace
=====

``scripts/clock_pins.tcl`` gives the arrival and slew at every pin of the clock network. It was
run on ``5_cts.odb`` with the placement estimate that the tree was built on, and on
``final.odb`` with the flow's extracted parasitics, both from commit ``63de96f``
(``make clock-report check-final-clock``). Every pin of the 2,705 tree nets was paired by name.

- **Placement.** After the tree, no clock cell was resized. Two moved by 0.48 um at most, and 49
  of the 12,558 registers by under 2 um. The 367 hold buffers and 495 other repair cells added
  at routing and in the ECO all sit on data nets, and none loads a clock net.
- **Where the spread grows.** Every register's arrival is earlier routed than estimated, by 0.075
  to 0.247 ns. The difference varies from the first levels of the tree down, not in a few leaves.
- **Two extreme paths.** The earliest register routed is ``u_dwt_inv/u_inv_l2/inv_s1_low_s[13]``,
  and the latest is ``u_dwt_inv/u_inv_l1/inv_s4_high[3]``. Their clock paths were timed at the
  slow corner in both states (``report_checks -format full_clock_expanded``):

  ==================================  ==================  ==================
  routed minus estimated, ns          earliest register   latest register
  ==================================  ==================  ==================
  tree cells on the path              20                  22
  wire delay                          -0.092              -0.073
  cell delay                          -0.102              +0.009
  whole clock path                    -0.205              -0.075
  ==================================  ==================  ==================

  The difference between the two comes from the cells' delay. On the earliest register's path,
  the inverters of the upper tree drive 10% to 20% less load than estimated (``clknet_1_0_0_clk``
  0.052 pF estimated and 0.044 pF routed, for example). On the latest register's path, the
  late buffer stages drive up to 25% more (``clknet_13_20_0_clk`` 0.018 pF and 0.023 pF).
- **Corners.** A cell's delay at the slow corner depends on its load about 2.3 times as
  strongly as at the fast corner. The same load errors therefore spread the slow arrivals by
  0.10 ns more and the fast arrivals hardly at all. The standard deviation of the
  routed-minus-estimated difference is 0.037 ns slow and 0.016 ns fast.
- **Detours.** The 799 trunk nets that span more than 20 um run 1.02 times the half perimeter
  of their pins at the median and 1.39 times at the 95th percentile. The longest detours,
  ``clknet_18_58__f_clk`` and ``clknet_18_15__f_clk``, run 2.9 times theirs (946 um and 967 um),
  yet the four leaf buffers behind the first arrive 0.146 to 0.168 ns early against the estimate,
  as the whole block does, so the detour moves its branch by 0.015 ns at most.
- **Layers.** The routed clock nets lie 15% on Metal2, 16% on Metal3, 34% on Metal4 and 35% on
  Metal5. The change in a trunk stage's delay does not follow the share of its net on Metal2 and
  Metal3 (mean change under 1 ps in every band of that share).

Trial: trunk nets on Metal4 and Metal5 at double spacing
=========================================================

In a scratch build from the frozen RTL, the trunk nets of the tree (the 979 clock nets that reach
no register or memory) were kept to Metal4 and Metal5 (``set_routing_layers -clock``) for the
tree build, the routing and the ECO. They were also given a non-default rule of double spacing
before global routing (``create_ndr``, ``assign_ndr``). The patch was not committed.

======================================  ==============  =================
figure                                  frozen flow     trial
======================================  ==============  =================
register spread, built tree, slow, ns   0.135           0.139
register spread, built tree, fast, ns   0.089           0.059
register spread, routed, slow, ns       0.237           0.241
register spread, routed, fast, ns       0.091           0.097
flow setup slack after ECO, ns          +0.896          +0.925
flow hold slack after ECO, ns           +0.069          +0.065
======================================  ==============  =================

The routed spread did not shrink at either corner. The trial's flow figures come from the flow's
own extraction, and sign-off was not run on it.

Decision
========

The spread does not come from routing. Detours, layers and coupling of the trunk nets are not
the cause, since holding the trunks to Metal4 and Metal5 at double spacing left it unchanged. It
comes from the difference between the wire loads that the tree was balanced on at placement and
the extracted loads. The slow corner magnifies that difference. The tree and the routing are
left as they are. Hold at the fast corner is repaired on the routed layout (``flow/eco.tcl``),
and the release sign-off gives its final figure.
