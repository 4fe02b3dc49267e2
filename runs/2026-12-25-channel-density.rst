Channel density and spreading
=============================

The floorplan first capped the channel's density with a partial placement blockage at 1.3 times the
free core's density (59%), as the plan asks, and the placer aimed at a density of 0.60. With
``repair_timing`` added, the trial global route of that placement overflowed in the spine between
banks 0 and 1. 773 gcell edges were short of 2,234 tracks, and the fullest area, at (1166, 317) um,
asked for 116% of what detailed routing can fill:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          248290         88988           35.84%             0 /  8 / 1775
   Metal4          601504        138810           23.08%             0 /  2 / 452

Every overfull edge lay in the lower spine (x 1,100 to 1,250 um, y 150 to 400 um) and was vertical.
The density map showed the channel at about 40% and the bands and slivers at 70 to 90%. The placer
counts a partial blockage as lost area, so a 59% limit left the channel room for only 59% of its
target, and the channel's logic was pushed into the bands and the spine. The spine then carried both
those cells and every wire between the bottom band and the channel.

The channel is now sized to hold its units at the free core's density, so it needs no limit. These
runs used one netlist of 54,689 cells:

================================  ===========  =================  ========================
run                               setup WNS    overflow, tracks   tightest area
================================  ===========  =================  ========================
limit 59%, density 0.60           +0.467       2,234              116%
no limit, density 0.60            +0.471       0                  96%
no limit, spine 160 um            -0.460       11                 103%
no limit, density 0.50            +0.472       0                  90%
no limit, density 0.70            +0.540       0                  105%
no limit, density uniform         +0.580       0                  90%
================================  ===========  =================  ========================

A wider spine cost setup time on the bank reads and did not remove the overflow, so the spine stays
at 100 um. With a target density the placer packs cells to that density and leaves the rest empty, so
the channel read 52% against 37% elsewhere. Spread evenly (``-density uniform``), the channel and the
rest of the core read 47.2% and 47.5%, the worst slack was the best of the set, and no edge overflowed.
The flow now places with no channel limit and an even spread, and the floorplan check holds the
channel's density within 10 points of the rest of the core.
