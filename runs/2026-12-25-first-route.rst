First route
===========

The placed netlist was taken through the clock tree, global and detailed routing, the routed repair
and the GDS merge (``make gds``). Timing is read at both corners and in both modes, with propagated
clocks, 5% derates and the port budgets counted from the mean register arrival. Routed figures use
the flow's single extraction with the platform's nominal rules, so they read slightly better at the
slow corner and slightly worse at the fast one than sign-off, which scales the capacitance by 1.12 and
0.88.

The whole flow from synthesis to GDS took 2 minutes on 4 threads, and 8 for routing.
Detailed routing itself took 6 seconds of wall time.

Stages
------

These figures are those of the netlist of the last sign-off (52,698 cells after synthesis):

==============================  =========  =========  =========  ==========================
stage                           setup WNS  hold WNS   hold TNS   notes
==============================  =========  =========  =========  ==========================
placement, ideal clocks         +0.631     -0.661     -26.47
clock tree, repaired            +0.774     +0.100     0          193 hold buffers
global route                    +0.871     +0.008     0
global route, repaired          +0.881     +0.100     0          419 hold buffers
routed, extracted               +0.896     +0.069     0          0 router violations
==============================  =========  =========  =========  ==========================

Setup TNS was 0 at every stage. The global route's last overflow was 1 track over the reduced capacity
on one Metal4 edge, with no edge short of real tracks, and its fullest area, at (1786, 130) um, asked
for 88% of what detailed routing can fill. Usage was 38.3% on Metal2, 37.6% on Metal3, 23.5% on Metal4
and 18.0% on Metal5. The antenna repair on the global routes put in 2 diodes, and the detailed router
found 105 nets over the ratio and cured them with 112 metal bridges (jumpers). ``check_antennas`` on
the detailed route found none.

Routed repair
-------------

On the first netlist (52,719 cells) the routed layout met setup by 1.061 ns, and hold by only
0.043 ns at the fast corner:

.. code-block:: text

   ECO: routed, setup 1.061 ns, hold 0.043 ns, 0 limit violations, 0 antenna violations

The hold repair at global route aims 0.1 ns past each miss, and the detailed wires took the rest.
Sign-off extracts the fast corner with 0.88 times the capacitance, so 0.043 ns left too little. The
ECO stage now repairs hold wherever less than 0.05 ns is left (``routed_hold_floor``): it removes the
fillers, repairs, legalizes, removes the wires of every net on a new, moved or resized cell, routes
again and fills again. On that netlist it routed 2,785 nets again and ended with hold at +0.122 ns,
setup unchanged and no router violation. On the netlist of the last sign-off the routed hold was
+0.069 ns, so the ECO stage had nothing to repair.

Files
-----

``build/<folder>/flow/`` holds ``5_cts``, ``6_global_route`` (database only), ``6_route``, ``7_eco`` and
``final`` as ``.odb`` and ``.def``, with ``final.v``, ``final.spef``, ``final_func.sdc``,
``final_shift.sdc`` and ``final.gds``. The reports of each stage are in ``reports/``.
