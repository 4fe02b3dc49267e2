Metal5 straps in the core grid
==============================

The plan's grid has Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps, which are
the block's supply pins, and a Metal5 grid over the memories. The flow before this run had left the
Metal5 straps out of the core grid, because the grid builder had refused them (PDN-0179) on an
earlier floorplan. Its log was not kept. That floorplan had slivers of about 75 um beside the banks,
against 307 um now.

Metal5 runs parallel to the rails, so it can join them only through the TopMetal1 straps. The core
grid now has two connections, Metal1 to TopMetal1 and Metal5 to TopMetal1, and each Metal5 strap
lies half a row above a row edge, midway between a VDD and a VSS rail. The via stacks from the rails
to TopMetal1 then land their Metal5 pads 0.78 um from the nearest strap. The straps are 1.6 um wide,
with a pitch of 75.6 um for each net (20 rows), and stop short of the macros, where the macro grid's
own Metal5 straps (1.6 um, 40 um pitch) take over.

.. code-block:: text

   [INFO PDN-0001] Inserting grid: core
   [INFO PDN-0001] Inserting grid: memories - u_coef_mem/u_bank0/u_macro
   ...
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The grid builder accepted it on the real floorplan, and ``check_power_grid`` found every shape and
pin connected, also after placement. Nothing is drawn on TopMetal2. The trial global route derates
Metal5 by 18% (15% layer adjustment and the straps), and Metal5 stays the least used signal layer
(16%).

What was not checked
--------------------

No IR drop was computed. The straps are sized by the stock grid's TopMetal1 pitch, and the drop
against the 3% limit is still to be measured with the chip's feed points.
