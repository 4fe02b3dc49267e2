==============
Channel region
==============

Nothing holds the channel's units (the curve, noise estimator, blend, coefficient memory and the
level-2 and level-3 lifting) inside the channel, so its height is only an area share (design
review D5). A region was tried on the frozen block to see whether it should.

Trial
=====

``flow/place.tcl`` was given, for this run only, a region over the whole channel (core width,
from 10 um above the lower banks to 10 um below the upper banks) of type INCLUSIVE, with a group
of the 31,371 cells that match ``channel_units`` in ``flow/settings.tcl``. The region was made
with ``odb::dbRegion_create`` before the first global placement, and ``make place`` ran from
commit ``eb73747`` in a scratch build.

==============================  ==================  ==================
figure at placement             no region           INCLUSIVE region
==============================  ==================  ==================
worst setup slack, ns           +0.631              -13.980
setup TNS, ns                   0                   -2,057.7
cell area, um2                  2,034,002           2,098,248
trial global route              88% at the worst    13.8% of the die
                                spot                over 100%
==============================  ==================  ==================

The placer kept every other cell out of the region, as if it were exclusive. The channel filled
evenly, and the logic of the bands packed at full density against the spine and the ends of the
bank rows, where it meets the channel's units (``runs/2026-12-25-channel-region-density.png``).
Repair could not size the buffers there. The reset's recovery path to the inverse level 3, for
example, ran through a string of ``sg13g2_buf_1`` cells each driving 0.25 pF, and missed by
4.28 ns.

Decision
========

The region is not used, and the run went no further than placement. Without it the channel
holds its units at 49.3% and the rest of the core is at 50.6% (``scripts/check_floorplan.py`` on
the final layout), and the block signs off, so the height stays an area share. The patch was
not committed.
