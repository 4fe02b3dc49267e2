Compact derivative with a 140 um spine
======================================

The derivative keeps the 100 um spine of ``xdn`` (``2026-12-25-compact-layout.rst``). Its global
route left up to 7 gcell edges of Metal2 and Metal4 over the reduced capacity at the spine's mouth
above the lower bank row, each with free real tracks, and detailed routing was clean. A wider spine
had not been tried, so its effect in this outline was not measured. This trial measures it. It does
not change the derivative.

One width was built. The plan's sizing of the spine from every bus on its own tracks gives about
180 um (finding D2), and a 160 um spine in the trials of ``xdn`` lost 0.93 ns on the bank reads.
140 um takes 40 um more for the crossing nets while keeping the bank mux's wires shorter than both.

How it was run
==============

A scratch checkout of commit ``a89827b``, whose flow equals that of release 1.2 (``50847d6``), with
one local change, ``set spine_width 140.0`` at the end of ``flow/xdn_compact.tcl``, and an empty
build folder:

.. code-block:: text

   make CONFIG=xdn_compact gds THREADS=4          11.0 min, every stage from synthesis
   make CONFIG=xdn_compact check-floorplan vertical-tracks pictures
   make CONFIG=xdn_compact read-paths path-groups SIGNOFF_DIR=build/xdn_compact/eco/round2/extraction
   python3 scripts/hold_cells.py build/xdn_compact/flow/final.def

The read paths and path groups use sign-off's extraction of the routed repair's last round, which
is that of the final layout. The release 1.2 figures come from the build of the release run, and
its vertical tracks were counted again on that run's placement with the same script.

Floorplan and congestion
========================

The floorplan check passes with the spine at 140.48 um between both bank pairs, and the channel
still holds its contents (674.28 um for 671.31 um needed). The macros keep their rows, and the banks
of each row move apart by about 20 um each (bank 0 from x = 252.96 to 232.80 um, bank 1 from
1138.08 to 1157.76 um), into the slivers beside them.

==============================================  ==================  ==================
figure                                          100 um (1.2)        140 um (trial)
==============================================  ==================  ==================
spine ratio, lower / upper bank row (not        1.406 / 0.906       1.146 / 0.797
judged; nets on the adjusted spine tracks)
trial route at placement, edges over            8 edges, 9 tracks   4 edges, 4 tracks
tightest gcell at placement                     98%, spine mouth    94%, beside the
                                                (1051, 389)         forward line buffer
                                                                    (1555, 58)
global route overflow at routing, tracks        29                  8
after the repair on the global routes, tracks   7                   4
detailed route violations                       0                   0
==============================================  ==================  ==================

The wider spine takes the hot column out of the spine's mouth. The first-order congestion of the
release layout's placement is ``2026-12-25-compact-congestion-third.png``. The trial's:

.. image:: 2026-12-26-compact-congestion-spine-140.png

Timing
======

==============================================  ==================  ==================
figure                                          100 um (1.2)        140 um (trial)
==============================================  ==================  ==================
setup at placement                              +0.328 ns           +0.349 ns
setup after the clock tree                      +0.308 ns           +0.118 ns
setup on the global routes, before repair       -0.036 ns           -0.082 ns
setup on the global routes, repaired            +0.249 ns           +0.073 ns
routed repair rounds to a clean extraction      1                   2
worst functional bank read, slow, sign-off's    +0.669 ns           +0.747 ns
worst memory test compare read, slow            +0.523 ns           +0.586 ns
worst ``func`` register path, slow              +1.140 ns           +1.194 ns
``shift`` recovery from ``rst_n``, slow         +1.018 ns           +0.478 ns
worst hold, fast (``func`` groups)              +0.055 ns           +0.073 ns
hold cells in the final layout                  953                 1,404
final design area, um2                          2,113,304           2,120,269
==============================================  ==================  ==================

The bank reads gain 0.078 ns (functional) and 0.063 ns (memory test), although the banks stand
farther apart. Their paths were not traced to a cause in this trial. The timing before routing is worse: the clock tree and the
global routes lose up to 0.19 ns, and the recovery of the reset in ``shift``, from ``rst_n`` to a
register of the forward engine's level-3 state, falls from +1.018 to +0.478 ns. The tree's and the
global route's worst paths were not read in this trial. All of them are met after routing.

Routed repair
=============

The trial's routed repair ran two rounds, which the release layout's did not need. That exercises
the derivative's repair path at its standard targets, as the release layout did not:

.. code-block:: text

   ECO: round 1, sign-off's parasitics, setup 0.467 ns, hold 0.040 ns, 1 limit violations, 0 antenna violations
   ECO: round 1 routes 1463 nets again
   ECO: round 1, repaired, routed nets scaled, setup 0.477 ns, hold 0.072 ns, 0 limit violations, 0 antenna violations
   ECO: round 2, sign-off's parasitics, setup 0.463 ns, hold 0.073 ns, 0 limit violations, 0 antenna violations
   ECO: round 2 is clean on a fresh sign-off extraction

The limit violation was the load of ``u_dwt_fwd/u_line_buffer/u_macro/A_DOUT[19]`` at its
0.06 pF limit on sign-off's extraction, the same class that release 1.1 met with its 15% margin.
Round 1 buffered it, repaired setup and hold, and scaled the re-routed nets by the ratios measured
on this layout (capacitance median 1.083 at slow and 0.851 at fast). Its predicted setup and hold
were within 14 ps and 1 ps of round 2's fresh extraction. The rounds' setup figure is the worst
of both modes at both corners in the router's timer. Which path gives round 2's +0.463 ns was not
read; the worst of the path groups on the same extraction is the ``shift`` recovery at +0.478 ns.

Result
======

A 140 um spine clears the spine's global-route overflow and gives the bank reads 0.063 to 0.078 ns
more, at the cost of 451 more hold cells, a second repair round, and 0.54 ns less recovery margin
in ``shift``. The 100 um spine of release 1.2 meets every target, so the derivative keeps it. If
the bank reads of a later derivative need the margin, the 140 um spine is the measured option.

Not run
=======

No sign-off item other than sign-off's extraction ran on the trial's layout: not DRC, LVS, power,
IR drop, current density or the full slack check. None of its figures stands for a signed-off
layout. The bank mux's longest wire was not measured.
