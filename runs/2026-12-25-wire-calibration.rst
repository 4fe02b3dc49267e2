================
Wire calibration
================

The clock tree is balanced on the placement estimate of its wires, so an estimate that differs
from the extraction spreads the routed register arrivals. This record fits the estimate's wire
values to sign-off's extraction of the layout of the 1.1 RTL, rebuilds the layout from placement on
the fitted values, and compares the routed spread, hold and setup with the layout of the current
flow.

Every layout was built with ``make gds THREADS=4 ROUTE_THREADS=4`` in a scratch build folder.
Sign-off's figures come from ``signoff run signoff/xdn.toml --only slack,clocks`` on each final
layout, in its own output folder (A with the slack check alone). The spreads were taken with ``scripts/clock_pins.tcl`` on the
built tree (``5_cts.odb``, with the estimate that the tree was built on) and on the final layout
with sign-off's SPEF of each corner (the slow file for the slow corner, the fast file for the fast
one). The spread is that of the 12,626 registers' clock arrivals in mode ``func``, each the mean
of its early and late arrival.

How the estimate prices wires
=============================

Sign-off extracts the layout once with the kit's rules, and writes the slow corner's file with
1.12 times and the fast corner's with 0.88 times the capacitance. Resistance is the same in both.
The flow's estimate used the platform's values at both corners.

Trial estimates of the same layout, each with one value doubled, showed which value prices which
nets:

========================  =====================================================================
value                     nets it prices
========================  =====================================================================
signal value              signal nets, and the tree's nets at the registers (leaf nets)
Metal2 to Metal5 values   the tree's nets between tree cells (trunk nets), horizontal runs by
                          Metal3 and Metal5, vertical runs by Metal2 and Metal4, 1 to 3
clock value               nothing
========================  =====================================================================

The clock value (``set_wire_rc -clock``) is therefore not used. The trunk nets are fitted through
the layer values, one factor for each direction, and the signal value is fitted over the signal
nets. The leaf nets cannot be fitted apart from the signal nets.

Fit
===

``make wire-fit`` writes the estimate of the final layout with the values in force and with the
horizontal or the vertical values doubled (``scripts/wire_estimate.tcl``), and
``scripts/wire_rc_fit.py`` fits per corner a factor on each value. The layer values are fitted by
least squares over the 922 trunk nets. The signal value is fitted to the total over the 59,878
signal nets. The factors on the platform's values, from the layout of commit ``d885c57``:

=====================  =============  =============  ===================  ===================
value                  resistance     resistance     capacitance, slow    capacitance, fast
                       (total)        (weighted)
=====================  =============  =============  ===================  ===================
signal                 1.440          0.714          0.928                0.729
Metal3 and Metal5      1.581          1.394          1.247                0.980
Metal2 and Metal4      1.157          1.116          0.815                0.640
=====================  =============  =============  ===================  ===================

The fit report at the slow corner gives, for each class, the spread of the extracted over the
estimated value net by net (standard deviation of the log ratio, 5th percentile, median, 95th
percentile) and the ratio of the totals, before and after the fit::

  class         nets                    estimate now  total                  fitted estimate  total
  signal    C  59878   0.236   0.661   0.941   1.423  0.928    0.236   0.712   1.014   1.533  1.000
  trunk     C    922   0.168   0.764   0.990   1.328  0.996    0.129   0.799   1.001   1.200  1.001
  trunk     R    922   0.226   0.895   1.261   1.828  1.305    0.238   0.724   1.052   1.556  1.064
  leaf      C   1972   0.115   0.641   0.768   0.905  0.766    0.115   0.690   0.828   0.975  0.825

The platform's values read the trunk nets 20% light along x and 23% heavy along y at the slow
corner. The per-net spread of the trunks' capacitance error falls from 0.168 to 0.129 with the two
directions apart, and the rest differs net by net, which no value per length can follow. The
leaf nets' extracted capacitance is 23% below their estimate at the slow corner, and 17.5% below
after the fit, because the signal nets set their value.

One resistance per length fits only part of the nets, because vias and pin access add a share of
resistance that does not grow with length. Over the signal nets sign-off's extraction gives
9.2 ohm/um below 20 um, 2.4 ohm/um at 100 to 200 um and 1.0 ohm/um above 400 um, against the
platform's 2.07. Fitted to the total, the signal value reads long signal wires up to three times
too resistive and the leaf nets a fifth light. Weighted by each net's extracted capacitance
(``--weight-resistance``), it matches the long wires and reads the leaf nets at half their
extracted resistance. Both fits were built.

The memory clock buffer
=======================

On the first fitted layout a group of 38 gated registers behind ``u_dwt_fwd/u_level3`` arrived
0.19 ns after the mean, where the rest of the tree spread over 0.140 ns (1st to 99th percentile).
Their tree path passes ``clknet_17_1__f_clk``, which also carries the clock buffers of the
coefficient bank 0 (129 um away) and of the forward line buffer's port B (373 um away). Each
buffer stood beside its memory, so both long wires hung on the tree net. The two memories arrived
0.27 and 0.33 ns later than aimed, and the bank 0 read path to
``u_coef_mem/u_bank0/u_test_port/mismatch_q[1]`` became the worst setup path at 0.496 ns.

``flow/cts.tcl`` now places each buffer beside the tree net's pin nearest the memory, so the buffer
drives the long wire. With an ``sg13g2_buf_4`` the line buffer's port B then saw 370 ps of clock
slew at the slow corner, within the memory's 0.595 ns limit but between the last two slew
points of its tables. An ``sg13g2_buf_8`` gives 225 ps.

Results
=======

====================================  =========  =========  =========  =========  =========  =========
figure                                before     A          B          C          D          E
====================================  =========  =========  =========  =========  =========  =========
built tree spread, slow, ns           0.166      0.199      0.122      0.129      0.144      0.118
built tree spread, fast, ns           0.081      0.082      0.082      0.082      0.085      0.079
routed spread, slow, ns               0.291      0.255      0.168      0.168      0.217      0.204
routed spread, fast, ns               0.113      0.091      0.080      0.068      0.098      0.094
routed spread, 1% to 99%, slow, ns    0.219      0.140      0.116      0.109      0.187      0.156
sign-off hold slack, slow, ns         0.241      0.234      0.237      0.206      0.277      0.295
sign-off hold slack, fast, ns         0.057      0.073      0.081      0.077      0.077      0.086
sign-off setup slack, ns              0.599      0.496      0.560      0.643      0.709      0.651
hold cells inserted                   348        563        578        567        509        493
hold cells in the final layout        176        304        273        302        318        307
area, um2                             2,098,405  2,100,566  2,097,313  2,096,439  2,103,185  2,091,482
utilization                           60%        60%        60%        60%        60%        59%
====================================  =========  =========  =========  =========  =========  =========

- **before**: the flow of commit ``d885c57``, with the platform's values.
- **A**: values fitted to the total.
- **B**: A, with each memory clock buffer beside its tree net.
- **C**: B, with an ``sg13g2_buf_8`` as the memory clock buffer (commit ``7c9cee7``).
- **D**: values fitted with resistance weighted by capacitance.
- **E**: D, with the buffer as in C.

Sign-off's own skew figure (``clock_skew_ns``) agrees with the routed slow spread: 0.291 ns
before, 0.168 ns for C, 0.217 ns for D and 0.204 ns for E. Hold and setup are those of mode
``func``. Hold cells are those that the repairs at placement, the clock tree, routing and the ECO
inserted, and those of them left in the final layout. This record does not say whether the counts in
the final layout include the cells that the repair put inside modules, which a count of the names at
the top leaves out (``make hold-cells``, added later). These layouts were not kept, so they were not
counted again. Every slack item of sign-off passed in every
run, and its clock check passed where it was run (before, B, C, D, E).

The fitted estimate asks for more hold repair, because the fast corner now has its own, lower
capacitance. The fit to the total gives the tighter tree at both corners (A against D, C against
E), since it reads the leaf nets' resistance closer to the extraction. The weighted fit gives more
setup and slow hold, and the tree spread in both is well under the 0.291 ns before.

A build from synthesis to GDS took 2.5 to 5 minutes, the estimate with its two trials 10 s, the
fit 35 s and the clock pin report of the two corners 30 s. Sign-off's slack check took 2 to 3
minutes alone and 3 to 5 minutes with its clock check.

Decision
========

The flow keeps C: the values fitted to the total and the memory clock buffer beside its tree net
as an ``sg13g2_buf_8``. Against the flow before, the routed spread falls from 0.291 to 0.168 ns at
the slow corner and from 0.113 to 0.068 ns at the fast one, fast hold rises from 0.057 to 0.077 ns
and setup from 0.599 to 0.643 ns. Slow hold falls from 0.241 to 0.206 ns. The weighted fit stays
in the fit script as an option and is not used.

A rebuild from the committed flow gave a final DEF identical to that of C, so C's sign-off figures
are those of the committed flow. ``make checks-bad`` passes, and in it the fit fails on a case whose
extraction lacks one of the estimated nets.

On C's layout, ``make wire-fit`` against C's own sign-off extraction gives factors of 0.981 to
1.049 on the fitted values, so they hold after the rebuild::

  FIT slow Metal2  resistance 3.07697e-03 capacitance 1.39797e-04  (x1.049, x1.014)
  FIT slow Metal3  resistance 2.45498e-03 capacitance 2.23623e-04  (x1.006, x0.981)
  FIT slow signal  resistance 2.99135e-03 capacitance 1.58154e-04  (x1.003, x0.985)

The fitted values stand in ``flow/settings.tcl`` and must be fitted again when the layout changes
much (``make wire-fit`` after a sign-off slack run whose folder ``WIRE_EXTRACTION`` names).

Not checked
===========

- Every layout was built once. The spreads and slacks move between layouts by an amount that was
  not measured, so differences of a few tens of ps between A and E are not firm.
- The full sign-off was not run on any of these layouts. ``make check-final`` passed on C except
  for the current density, which reads the IR files of a full sign-off run.
- The fit reads mode ``func`` only, and the fitted values are applied to both modes.
- The router's estimate of signal nets also takes the fitted layer values, which were fitted on
  the trunk nets alone.
- A tree without the 4x cells was not tried.
