Runs
====

Each run of the flow that decided something has a record here. The table lists every run, the
synthesis runs with their estimate before repair and the placement runs at the slow corner with
ideal clocks, 5% derates and 0.26 ns of setup uncertainty. Later stages have propagated clocks and
count hold over both corners, the clock tree on estimated wires and the routed stages on the flow's
own extraction. Sign-off rows give sign-off's own figures. Times are in ns, areas in um2 with the
macros and without fill cells. Overflow is that of a trial or real global route, in tracks over the
reduced layer capacity. DRC counts the router's violations, or sign-off's DRC markers.

==================================  ======  ==========  ======  ========  ======  ========  ===  =========
run                                 cells   stage       WNS     TNS       hold    overflow  DRC  area
==================================  ======  ==========  ======  ========  ======  ========  ===  =========
first synthesis, 64 entries         58,700  synthesis   -1.17   -135.7                           1,862,061
curve 32 entries                    52,802  synthesis   -1.26   -150.1                           1,772,696
curve 64 entries                    56,069  synthesis   -1.38   -232.6                           1,817,760
curve 128 entries                   61,873  synthesis   -1.42   -236.1                           1,901,319
first placement, first run          55,723  placement   -0.130  -0.243    -0.674  1               2,067,646
channel limit 59%, repair added     54,689  placement   +0.467  0         -0.677  2,234           2,026,993
no channel limit, density 0.60      54,689  placement   +0.471  0         -0.669  0               2,025,394
no channel limit, spine 160 um      54,689  placement   -0.460  -1.594    -0.687  11              2,024,754
no channel limit, density 0.50      54,689  placement   +0.472  0         -0.675  0               2,029,415
no channel limit, density 0.70      54,689  placement   +0.540  0         -0.562  0               2,019,064
no channel limit, density uniform   54,689  placement   +0.580  0         -0.665  0               2,028,157
first placement, final run          52,719  placement   +0.594  0         -0.670  0               2,001,464
tree of all cells, 151 um           52,719  clock tree  +0.494  0         +0.100                    2,065,868
tree of sizes 4 to 16, 151 um       52,719  clock tree  +0.851  0         +0.100                    2,066,731
tree of inverters 4 to 16, 151 um   52,719  clock tree  +0.701  0         +0.100                    2,057,776
tree of sizes 4 to 16, 250 um       52,719  clock tree  +0.937  0         +0.100                    2,054,891
tree of sizes 4 to 16, 350 um       52,719  clock tree  +0.715  0         +0.100                    2,048,539
tree of sizes 4 to 16, 500 um       52,719  clock tree  +0.722  0         +0.100                    2,048,587
first route                         52,719  routed      +1.061  0         +0.043            0       2,059,378
first route, hold repaired          52,719  ECO         +1.061  0         +0.122            0       2,070,827
second sign-off, port buffers       52,844  placement   +0.570  0         -0.673  0               2,025,530
second sign-off, port buffers       52,844  clock tree  +0.325  0         +0.100                    2,083,244
second sign-off, port buffers       52,844  routed      +0.959  0         +0.066  1         0       2,087,359
second sign-off                     52,844  sign-off    +0.763  0         +0.058            0       2,087,359
fourth sign-off, tie cells          52,698  placement   +0.631  0         -0.661  0               2,034,002
fourth sign-off, tie cells          52,698  clock tree  +0.774  0         +0.100                    2,084,533
fourth sign-off, tie cells          52,698  routed      +0.896  0         +0.069  1         0       2,091,400
fourth sign-off                     52,698  sign-off    +0.784  0         +0.048            0       2,091,400
make signoff, commit 89608a2        52,692  sign-off    +0.784  0         +0.048            0       2,091,400
make signoff, frozen outline        52,692  sign-off    +0.784  0         +0.048            0       2,091,400
make signoff, RTL freeze            52,692  sign-off    +0.784  0         +0.048            0       2,091,400
channel region, inclusive           52,698  placement   -13.98  -2,057.7  -0.674                    2,098,248
trunk nets on Metal4-5, spacing x2  52,692  routed      +0.925  0         +0.065  35        0    2,088,361
release candidate, grid-fed IR      52,692  sign-off    +0.784  0         +0.048            0       2,091,400
release 1.0, clean checkout         52,692  sign-off    +0.784  0         +0.048            0       2,091,400
release 1.0 rebuilt for capture     52,698  routed      +0.896  0         +0.069  1         0    2,091,400
release 1.0 rebuilt for models      52,698  routed      +0.896  0         +0.069  1         0    2,091,400
1.1 flow, platform wire values      53,307  sign-off    +0.599  0         +0.057                    2,098,405
wire fit to the total               53,307  sign-off    +0.496  0         +0.073                    2,100,566
fit, memory buffer at tree net      53,307  sign-off    +0.560  0         +0.081                    2,097,313
fit, memory buffer 8x at tree net   53,307  sign-off    +0.643  0         +0.077                    2,096,439
wire fit weighted by capacitance    53,307  sign-off    +0.709  0         +0.077                    2,103,185
weighted fit, memory buffer 8x      53,307  sign-off    +0.651  0         +0.086                    2,091,482
make signoff, 1.1 RTL, 1.0 flow     53,301  sign-off    +0.599  0         +0.057            0    2,098,405
release 1.1, clean checkout         53,301  sign-off    +0.578  0         +0.116            0    2,109,582
release 1.1 rebuilt, compared       53,307  routed      +0.614  0         +0.117  0         0    2,109,582
compact, first run                  53,307  placement   +0.158  0         -0.667  1               2,038,307
compact, first run                  53,307  routed      +0.474  0         +0.079  9         0    2,093,258
compact, first run                  53,301  sign-off    +0.483  0         +0.054                    2,093,258
compact, compare buffers            53,307  placement   +0.328  0         -0.643  9               2,037,186
compact, compare buffers            53,307  clock tree  +0.273  0         +0.050                    2,089,604
compact, compare buffers            53,307  routed      +0.400  0         +0.060  10        0    2,100,846
compact, setup repaired to 0.6 ns   53,307  clock tree  +0.308  0         +0.050                    2,093,318
compact, setup repaired to 0.6 ns   53,307  routed      +0.519  0         +0.063  7         0    2,113,304
compact, setup repaired to 0.6 ns   53,301  sign-off    +0.530  0         +0.055            0    2,113,304
release 1.2, clean checkout, xdn    53,301  sign-off    +0.578  0         +0.116            0    2,109,582
release 1.2, clean, xdn_compact     53,301  sign-off    +0.530  0         +0.055            0    2,113,304
make signoff, commit 9687608        53,301  sign-off    +0.578  0         +0.116            0    2,109,582
make signoff-compact, 9687608       53,301  sign-off    +0.530  0         +0.055            0    2,113,304
compact, 2.2 um straps, trial       53,307  routed      +0.568  0         +0.062  12        0    2,116,381
compact, 140 um spine, trial        53,307  placement   +0.349  0         -0.664  4               2,040,974
compact, 140 um spine, trial        53,307  clock tree  +0.118  0         +0.056                    -
compact, 140 um spine, trial        53,307  routed      +0.597  0         +0.078  4         0    2,120,269
saturation ECO, routed, round 2     53,481  routed      +0.575  0         +0.116            0    2,110,246
release 1.3, clean, xdn             53,301  sign-off    +0.578  0         +0.116            0    2,109,582
release 1.3, clean, xdn_eco1        53,481  sign-off    +0.575  0         +0.116            0    2,110,246
signoff-compact, clean, 62d6b98     53,301  sign-off    +0.530  0         +0.055            0    2,113,304
130 MHz, released RTL, trial        54,185  placement   -0.589  -56.614   -0.691                    2,054,546
130 MHz grade, 9dc8983              55,522  placement   -0.178  -6.347    -0.616                    2,108,434
130 MHz grade, 9dc8983              55,522  clock tree  +0.029  0         +0.051
130 MHz grade, 9dc8983              55,522  routed      +0.277  0         +0.055  16        0    2,168,410
130 MHz grade, 9dc8983              55,516  sign-off    +0.281  0         +0.043            0    2,168,410
release 1.4, clean, xdn             53,301  sign-off    +0.578  0         +0.116            0    2,109,582
release 1.4, clean, xdn_eco1        53,481  sign-off    +0.575  0         +0.116            0    2,110,246
release 1.4, clean, xdn_compact     53,301  sign-off    +0.530  0         +0.055            0    2,113,304
release 1.4, clean, xdn_fast        55,516  sign-off    +0.281  0         +0.043            0    2,168,410
spare base, first placement         55,516  placement   -0.180  -6.586    -0.659  18              2,133,273
spare base, first placement         55,516  clock tree  +0.180  0         +0.053
spare base, spread repaired         55,516  routed      +0.378  0         +0.063  18        0    2,203,898
release 1.5, clean, spare base      55,516  sign-off    +0.381  0         +0.063            0    2,203,898
release 1.5, clean, 130 MHz ECO     55,151  sign-off    +0.381  0         +0.063            0    2,203,898
release 1.5, clean, xdn             53,301  sign-off    +0.578  0         +0.116            0    2,109,582
release 1.5, clean, xdn_eco1        53,481  sign-off    +0.575  0         +0.116            0    2,110,246
release 1.5, clean, xdn_compact     53,301  sign-off    +0.530  0         +0.055            0    2,113,304
==================================  ======  ==========  ======  ========  ======  ========  ===  =========

The cell counts differ between runs because the RTL changed between them. The two rebuilds of release
1.0 give the synthesis count of the release netlist, which sign-off counts as 52,692. The six runs on 54,689 cells
used one netlist, and so did the six clock tree trials. The first route's overflow was not kept, and
its database was overwritten by a later run. The placement rows give the trial route's overflow.
The first and third sign-off runs were stopped early (see the sign-off record). The channel-region
trial's global route was over capacity on 13.8% of the die, which its record gives instead of tracks.
The six wire calibration rows give the synthesis count of the 1.1 netlist and the figures of
sign-off's slack check alone, with the area of the flow's final layout. The comparison row of release
1.1 gives the synthesis count of its netlist and the figures of the flow's final layout. The compact
rows are the three runs of ``2026-12-25-compact-layout.rst``, the strap trial of
``2026-12-26-compact-2p2-straps.rst`` and the spine trial of ``2026-12-26-compact-spine-140.rst``.
The spine trial's clock tree area was not read. The 130 MHz rows give the flow's synthesis count, its routed row the repair round on sign-off's
own extraction, and its overflow that of the real global route; its clock tree area was not read.
The ECO's routed row is the second repair round's
timing on sign-off's own extraction, whose DRC column counts the router's violations. Their routed rows give the flow's own extraction, and the
first run's sign-off row its slack check alone.

Records
-------

=====================================  ==================================================================
record                                 decision
=====================================  ==================================================================
``2026-12-25-first-synthesis.rst``     cells by unit, and 32 curve entries
``2026-12-25-first-placement.rst``     setup repair at placement, and the figures of the first placement
``2026-12-25-channel-density.rst``     no density limit in the channel, cells spread evenly
``2026-12-25-metal5-straps.rst``       Metal5 straps in the core grid, joined through TopMetal1
``2026-12-25-clock-tree.rst``          strong tree cells 250 um apart, memories clocked 0.5 ns early
``2026-12-25-first-route.rst``         routing and the routed hold repair below 0.05 ns
``2026-12-25-first-signoff.rst``       a buffer at every port, a tie cell at every tied pin, sign-off figures
``2026-12-25-stage-balance.rst``       stabilizer and blend stages rebalanced, spread 1.327 to 0.343 ns
``2026-12-25-rtl-freeze.rst``          outline frozen, output FIFO flags declared descending, RTL frozen
``2026-12-25-channel-region.rst``      no region for the channel units
``2026-12-25-routed-clock-skew.rst``   routed skew traced to estimated tree loads, tree left as it is
``2026-12-25-release-candidate.rst``   chip grid feed, violation classes, timing groups, SIGNOFF PASS
``2026-12-25-release-1.0.rst``         release 1.0 from a clean checkout, views and their sums
``2026-12-25-capture-timing.rst``      capture timed at 115 MHz, meets at both corners
``2026-12-25-timing-models.rst``       models from sign-off's extraction, early input loads fitted to hold
``2026-12-25-memory-test-power.rst``   memory test 76.0 mW against 62.2 mW, macro straps halved to 20 um
``2026-12-25-wire-calibration.rst``    fitted wire values, memory clock buffers beside the tree nets
``2026-12-25-release-1.1.rst``         release 1.1 from a clean checkout, routed loads repaired with a margin
``2026-12-25-release-compare.rst``     release 1.1 rebuilt, final DEF equal byte for byte, GDS XOR clean
``2026-12-25-compact-layout.rst``      derivative's spine kept, 2.8 um straps, compare buffers, repair on
                                       sign-off's extraction
``2026-12-25-release-1.2.rst``         release 1.2 from a clean checkout, both configurations signed off
``2026-12-26-compact-2p2-straps.rst``  2.2 um straps on the derivative measure 0.823, 2.8 um kept
``2026-12-26-compact-spine-140.rst``   140 um spine clears the spine's overflow, 100 um kept
``2026-12-26-release-1.3.rst``         saturation flag ECO on the routed xdn, all three configurations
                                       signed off, stage-slack spread 0.867 ns
``2026-12-26-fast-trial.rst``          released RTL placed at 7.692 ns: 144 failing endpoints, all bank
                                       reads, worst -0.589 ns
``2026-12-26-fast-layout.rst``         the 130 MHz grade's layouts, memories 0.8 ns early, reset bound
                                       in placement, pins of xdn, SIGNOFF PASS
``2026-12-26-release-1.4.rst``         release 1.4 from one clean clone, all four configurations signed
                                       off, releases 1.1 to 1.3 rebuilt byte for byte
``2026-12-26-spares-eco.rst``          spare base and its metal-only ECO: spread repair, plan from 83 to
                                       14 gates, three routes to hold the masks from Metal4 up
``2026-12-26-release-1.5.rst``         release 1.5 from one clean clone, all five configurations signed
                                       off, releases 1.1 to 1.4 rebuilt byte for byte
=====================================  ==================================================================
