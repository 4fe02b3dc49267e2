Runs
====

Each run of the flow that decided something has a record here. The table lists every run, the
synthesis runs with their estimate before repair and the placement runs at the slow corner with
ideal clocks, 5% derates and 0.26 ns of setup uncertainty. Times are in ns, areas in um2 with the
macros. Hold is estimated on ideal clocks. Overflow is that of a trial global route, in tracks. No run
has been routed yet, so there is no DRC count.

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
==================================  ======  ==========  ======  ========  ======  ========  ===  =========

The cell counts differ between runs because the RTL changed between them. The six runs on 54,689 cells
used one netlist.

Records
-------

=====================================  ==================================================================
record                                 decision
=====================================  ==================================================================
``2026-12-25-first-synthesis.rst``     cells by unit, and 32 curve entries
``2026-12-25-first-placement.rst``     setup repair at placement, and the figures of the first placement
``2026-12-25-channel-density.rst``     no density limit in the channel, cells spread evenly
``2026-12-25-metal5-straps.rst``       Metal5 straps in the core grid, joined through TopMetal1
=====================================  ==================================================================
