=============
Design review
=============

The plan was reviewed against the requirements before design work began, by reading concrete
cases through it and recomputing its budgets. A second review added cases C1 to C5. The
changes that the build made to the plan (level-2/3 column state in registers, 32 curve
entries, the 32-bit INV_SCALE, the registered input ready, the channel sized from its units,
the four-lane blend without a ring) were reviewed the same way, which gave D1 to D8. The memory
test of release 1.1 was reviewed the same way before its RTL was written, which gave M1 to M5.
The compact derivative, release 1.2 itself and the saturation flag ECO have their own sections
below. Each row gives the failing case, its severity, the change to the design (or why none was
made), and the test or run that covers it. Test names are the bench runs of ``design.json`` and the model
tests in ``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The root is truncated to 1/16, so a static scene loses half a root LSB a frame through
       the recursive loop and settles about one raw sigma dark.
     - serious
     - The inverse stabilizer adds half a root LSB back before squaring.
     - model test ``drift``
   * - R2
     - A pixel below the offset gives a negative root argument, which an unsigned root turns
       into 65,535.
     - serious
     - The argument is clamped at 0, so such a pixel returns as the dark level.
     - bench ``extremes``, model test ``below_offset``
   * - R3
     - Under long back-pressure three tiles' constants were live against one shadow set.
     - serious
     - At most two tiles in flight, header fields travel in two tagged sets, configuration waits
       for an empty pipeline, noise levels are double-buffered.
     - bench ``backpressure``
   * - R4
     - An all-zero or saturated tile has HH1 = 0 and divides by zero.
     - serious
     - The mean is floored at NOISE_MIN and the quotient saturates.
     - bench ``extremes``, model test ``flat_tiles``
   * - R5
     - After a mid-tile reset the progress counters could read as not drained and hang the
       next reference pass.
     - serious
     - Counters reset to drained, every register has a reset value, the curve resets to 4095.
     - bench ``reset``
   * - R6
     - A window of 6,399 beats never completes and stops the block.
     - serious
     - Framing by count with padding and dropping. Every tile gives 4,096 pixels and a trailer.
     - benches ``framing`` and ``framing_cut``
   * - R7
     - The channel between the coefficient macros was too small for its logic.
     - serious
     - The channel is sized from its contents in the floorplan script.
     - floorplan check (channel height and density),
       ``runs/2026-12-25-channel-density.rst``
   * - R8
     - One shared read path carried every read.
     - minor
     - A dedicated one-cycle reference path, a separate inverse path, and a four-entry
       write-back queue in which a word waits at most 8 cycles. No ring is needed, because the
       blend takes one word a cycle.
     - ``model/schedule.py`` load table, rule-4 assertions in ``coef_mem`` and its unit bench
   * - R9
     - Utilization was counted two ways.
     - minor
     - Starting utilization counts flops at scan-cell area, and the placed and routed figures
       are reported beside it.
     - floorplan check (starting utilization), ``runs/2026-12-25-first-placement.rst``
   * - R10
     - The tile budget arithmetic was off by eight cycles and a configuration packet fell inside
       the measured interval.
     - minor
     - 400 cycles for a two-beat header and stalls, and the workload configures only before
       its first tile. A tile takes 12,803 cycles.
     - bench ``workload`` (FIGURE tile_cycles)
   * - R11
     - The input register's large slack hid the stage balance, and one name pattern mixed the
       two pipelines.
     - minor
     - Stages without arithmetic are not counted, and registers are named by unit and stage.
     - stage-slack script, bad case ``stage_slack_bad``
   * - R12
     - A gain below 1 clips z at 8,191 and flattens the top of the range.
     - minor
     - GAIN_LOW is flagged in every trailer while GAIN is below 1.0.
     - bench ``extremes``
   * - R13
     - An undershoot beside an edge squares to a bright value.
     - minor
     - z' is clamped at 0 before squaring.
     - model test ``edge_undershoot``
   * - R14
     - A 40 ns shift clock would fail an 8.695 ns period limit.
     - none
     - No change. The limits give each mode its own clock.
     - sign-off timing in mode ``shift``
   * - C1
     - Dropping the fraction of z = root * scale drifts the loop dark when 2/a is not a simple
       fraction (gain 2.02 settles about 70 counts dark).
     - serious
     - z is rounded to nearest before saturation.
     - model test ``drift`` at gains 1.0, 2.02 and 3.7
   * - C2
     - A flat tile floors the mean at 1 LSB and switches off denoising in the next tile.
     - serious
     - The floor is the register NOISE_MIN (reset 10), and a tile with a padded window does not
       update the kept mean.
     - bench ``noise``, model tests ``flat_tiles`` and ``short_window_keeps_mean``
   * - C3
     - A missing TLAST makes the block drop the next header and lose a tile.
     - serious
     - A TUSER beat ends the dropping and starts a packet, an empty window is padded with 0,
       and stray beats are dropped and flagged.
     - benches ``framing``, ``framing_cut`` and ``framing_header``
   * - C4
     - After a reset in mid-packet the parser takes payload for a packet's first word.
     - serious
     - The interface specification requires both DMA engines to abandon the cut packet or tile
       after reset, and the first input beat to start a packet.
     - bench ``reset``
   * - C5
     - New noise factors miss the first tile after a configuration packet, and the first tile
       after reset has no estimate.
     - minor
     - The kept mean has a reset value (16) and a register. The divider reruns after reset and
       after each configuration packet, so new factors apply from the next tile.
     - bench ``noise``, model test ``configuration``
   * - D1
     - INV_SCALE = round(2^42/SCALE) moves the lower end of a root range up by one at an exact
       tie, so at a = 1.854 a flat 35,834 settles 18 counts high.
     - minor
     - INV_SCALE = floor(2^42/SCALE).
     - model test ``round_trip`` over 20 random detectors
   * - D2
     - At high gain near the dark level one count moves z by about a step, and a flat 449 at
       a = 15.49 settles at 452.
     - minor
     - No change. The specification states the exception beside the drift bound.
     - model test ``round_trip``
   * - D3
     - The drift test has no noise, so the remaining bias of R1's noisy case went unmeasured.
     - minor
     - The specification states the bias with noise and its bound of 0.2 sigma.
     - model test ``noisy_bias`` (9 counts at 10,000)
   * - D4
     - INV_SCALE_HI sat at 0x008, so one packet over the detector registers also overwrote
       NOISE_MEAN.
     - minor
     - INV_SCALE_HI moved to 0x005, beside INV_SCALE_LO.
     - unit bench ``axis_in`` register checks, every bench case's setup packet
   * - D5
     - Nothing keeps the channel's units inside the channel, and part of them places in the
       bands, so the height is only an area share.
     - minor
     - No region. An inclusive region for the channel units packed the bands' logic at full
       density around the spine and missed setup by 13.98 ns at placement. The floorplan
       document calls the height an area share.
     - ``runs/2026-12-25-channel-region.rst``
   * - D6
     - The fanout check did not match the stage-0 registers (``pix_*``, ``blend_in_*``), one
       of which drove 25 leaf loads in one placement.
     - minor
     - The check takes the stage-0 registers too.
     - ``scripts/pipeline_fanout.py`` in ``make ci-flow``
   * - D7
     - The curve lookup, the work of blend stage 3, lies outside the stage-slack measure.
     - minor
     - The lookup register is reported with stage 3 and not counted, because it holds a table
       read and no arithmetic.
     - ``scripts/stage_slack.py``
   * - D8
     - ``model/schedule.py`` used the planned latencies and an out-of-order write queue, and
       gave 12,802 cycles where the bench measures 12,803.
     - minor
     - No change to the design. The model now takes the built latencies, and the bounds hold
       (12,802 cycles a tile, write-back wait 2, inverse wait 4).
     - ``test_schedule``
   * - M1
     - With a test enable high a memory clocks from its test clock pin, but the Liberty times
       the read data from the functional clock pin. A gated test clock, balanced with the
       registers, would reach the memory 0.35 ns or more after the functional pin, and sign-off
       would give every compare path that time.
     - serious
     - Every test clock pin is tied to its memory's functional clock net, with no gate. The
       clock tree hangs each pair of pins on one leaf net.
     - clock report in ``make check-final-clock`` (fails over 10 ps, shown on
       ``tests/cases/clock_pins_bad``), compare paths in sign-off's ``slack`` at slow
   * - M2
     - Release 1.0 starts at 56.02% and the floorplan check allows half a point, about
       16,900 um2 at scan-flop area, while registering the 384 read bits alone takes about
       24,400 um2.
     - serious
     - The interfaces compare straight from the memory outputs, register only 16-bit group
       results, and fan each background out from two nets.
     - ``make check-floorplan`` on the first synthesis of 1.1, the row ``memory test`` of
       ``build/synth/units.rpt``
   * - M3
     - Forcing the output valid low when ``mbist_run`` rises under back-pressure drops a beat
       that was never taken, and the engines keep issuing memory accesses.
     - serious
     - ``mbist_run`` holds the functional logic in reset through the reset synchronizer, and
       the test resets from ``rst_n`` alone.
     - bench ``memory_test`` (test raised mid-tile with a beat waiting, then a tile at the
       first cycle allowed)
   * - M4
     - One address stream over 512- and 256-word memories makes a two-port memory read back
       word 0 at address 256 in the first up-march, so good memories fail.
     - serious
     - The two-port interfaces act below address 256 and idle above, and each two-port memory
       is written on port B and read on port A, as the design uses them. The test takes
       10,245 cycles.
     - bench ``memory_test`` (cycle count and fail bits on good memories), ``make memory-faults``
   * - M5
     - Smaller points: a mask pass with no reason, an unsynchronized ``mbist_run``, fail bits
       that a new run must clear, a proof that would miss the test enables, untested functional
       paths into the memories, and IR drop given only at the workload's activity.
     - minor
     - The mask pass is dropped, ``mbist_run`` is synchronized, a new run clears the fail
       bits, the proof with ``mbist_run`` low covers every memory input, and the integration
       notes list the functional paths and give the test's power and IR drop.
     - ``make equivalence-frozen``, ``make memory-test-power``, bench ``memory_test``

Compact derivative (release 1.2)
================================

The compact derivative ``xdn_compact`` was reviewed the same way against the built release 1.1
(its floorplan, flow, configuration and run records) and the SRAM macros' LEF. The review gave
D1 to D5 below, which are numbered apart from the D rows of the build changes above.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The macros and halos keep their area, so the 12% cut comes out of the cell area, and the
       routed cells' local density rises from 50.4% to about 60.3%. The worst VSS stack of Via1
       to Via4 goes from 12.4 to 14.8 uA a cut against 14.4 uA, a ratio of 1.03, and the
       current-density check fails on the workload. A 0.44 um rail holds one column of Via1
       cuts, so more cuts a crossing is no fix.
     - serious
     - The derivative's TopMetal1 straps are 2.8 um wide instead of 2.2 um, at the same pitch,
       for an estimated ratio of 0.73. The Metal2 to Metal4 pads of the wider stacks count in
       the spine's track budget.
     - ``make CONFIG=xdn_compact check-current-density`` at the workload's currents and
       ``make CONFIG=xdn_compact memory-test-power`` at the memory test's. Passed, worst ratio
       0.587 on the workload, 7 cuts a stack (``runs/2026-12-25-compact-layout.rst``). A trial
       build with 2.2 um straps measured 0.823, 5 cuts a stack
       (``runs/2026-12-26-compact-2p2-straps.rst``).
   * - D2
     - The 512x64 macro obstructs Metal1 and Metal3 in full but leaves about 540 Metal4 tracks
       over each bank. Sizing the spine from every bus on its own tracks gives about 180 um,
       which lengthens the bank mux's longest wire to about 822 um against 820 um in ``xdn``. A
       160 um spine lost 0.93 ns on the bank reads in the trials of ``xdn``.
     - minor
     - Metal4 over the banks is counted, and only the nets that cross a bank row. The spine
       keeps its width unless the first trial route overflows vertically, and stays below
       about 175 um.
     - vertical track count, ``make CONFIG=xdn_compact vertical-tracks``, the derivative's
       global-route congestion and map, and the bank read paths, ``make CONFIG=xdn_compact
       read-paths``. Passed, with a correction: no vertical track crosses a bank on Metal2 or
       Metal4, since the banks' supply pins fill the Metal4 gaps. The spine and slivers hold
       1,127 free tracks a layer for 191 crossing nets at most. A few edges at the spine's mouth
       stay over the reduced capacity with free real tracks, detailed routing is clean, and the
       spine stays 100 um (``runs/2026-12-25-compact-layout.rst``). A later trial with a 140 um
       spine cleared those edges and gave the bank reads 0.063 to 0.078 ns more
       (``runs/2026-12-26-compact-spine-140.rst``).
   * - D3
     - The floorplan check fails beyond half a point from 56% and on any die but the frozen
       one, and a die area of at most 3,150,000 um2 is no outline.
     - minor
     - The outline is frozen from the start at a die of 2,175.36 x 1,447.74 um
       (3,149,356 um2, core 4,492 sites by 379 rows), and the check holds the starting
       utilization to 64.1% +- 0.5. The 56% stays the target of ``xdn``.
     - ``make CONFIG=xdn_compact check-floorplan``, with the bad cases of
       ``tests/cases/utilization_bad`` for both configurations in ``make checks-bad``. Passed,
       64.14%.
   * - D4
     - In release 1.1 ``A_DOUT[22]`` of the forward line buffer read 58.0 fF in the flow and
       64.67 fF in sign-off against 64 fF. An ECO round that routes nets again has only the
       router's extraction for them, so without the 15% margin a net between 57.1 and 64 fF
       passes the ECO and fails sign-off.
     - minor
     - Sign-off's parasitics of the layout choose what the ECO repairs. Nets routed again take
       the router's extraction scaled to sign-off's (1.12 at slow, 0.88 at fast, or as measured
       on the derivative), and the ECO ends only on a round that a fresh sign-off extraction
       finds clean.
     - the derivative's ``electrical`` check in sign-off and the run record of its ECO. Passed.
       The routed layout was clean on sign-off's first extraction. A trial with a raised hold
       floor showed the scaled re-routed nets within 3 ps of a fresh extraction
       (``runs/2026-12-25-compact-layout.rst``).
   * - D5
     - The GDS is written with the build time in its library and cell headers, so a rebuild of
       an unchanged ``xdn`` need not give the GDS hash of the release.
     - minor
     - ``xdn`` is held to a final DEF equal byte for byte to a build of release 1.1's commit,
       and GDS files are compared by a layout XOR. The derivative's GDS is written without
       time stamps.
     - byte-for-byte comparison of the final DEF of ``xdn`` with a build of commit
       ``fb709fe``, and a layout XOR of the two GDS files, ``make release-compare``. Passed
       on commit ``c75f3f6`` (``runs/2026-12-25-release-compare.rst``) and in the release 1.2 run (``runs/2026-12-25-release-1.2.rst``). The merge without time
       stamps gave the same bytes twice, shown on the final DEF of ``xdn``, and the derivative's
       GDS is written that way by ``make CONFIG=xdn_compact gds``.

Release 1.2
===========

Release 1.2 as built was reviewed against the requirements, which gave H1 to H3.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The integration notes called the locked limit of 62,000 cells a planned size that
       matches neither the requirements' estimate of about 31,000 cells nor the
       specification's 53,301 cells.
     - minor
     - The documents call 62,000 cells a ceiling at twice the estimate. The planned size is
       53,301 cells at 32 curve entries, the smallest curve accepted, and the specification
       gives its reason once (section Size).
     - sign-off's ``size`` item in ``make signoff``
   * - H2
     - ``make signoff`` signed off ``xdn`` alone, while the requirements ask it to rebuild every
       level from a clean checkout to GDS, ECOs included.
     - serious
     - ``make signoff`` rebuilds ``xdn``, applies the ECO to its routed layout and signs off
       both ``xdn`` and ``xdn_eco1``.
     - the release 1.3 run of ``make signoff`` from a clean checkout
   * - H3
     - CI took 20.8 and 21.1 minutes against the aim of 20 minutes, timed while other jobs
       shared the machine.
     - minor
     - CI is timed on an idle machine with the ECO's additions in it.
     - ``.ci/run`` in a fresh clone of ``4eb80a6`` on an idle machine, with the ECO's patch,
       cases, bench and four-state runs: 17.5 minutes (``runs/2026-12-26-release-1.3.rst``)

Saturation flag ECO (release 1.3)
=================================

The plan of the ECO that adds SATURATED to ``xdn`` was reviewed the same way against the
requirements and the released specification, RTL, flow and sign-off configuration. The review
rebuilt integer lifting from the specification's formulas to bound the forward results, and
gave E1 to E7. Bench runs of the ECO are those that ``make CONFIG=xdn_eco1 signoff`` runs from
the patched bench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan also flagged saturation at forward levels 2 and 3. Every level-2/3 result is a
       linear filter of the 13-bit window plus a few LSB of rounding, and the largest, HH3, is
       at most 8,191 x (1.375^2 + 1.375^2) = 30,972. The flag could never be set, no bench run
       could set it, and a mutant that tied it low would survive.
     - serious
     - The source is dropped. The specification gives the bound.
     - none needed, specification section Forward transform
   * - E2
     - The plan also flagged the inverse stabilizer's final clamp. At GAIN 0x2052, SCALE 16,222
       and OFFSET 6,267 every count from 65,524 to 65,535 gives z = 5,763, which returns as
       65,536 and is clamped, so a static saturated patch would set the flag every frame with
       its output equal to its input. At a gain of 1 with c = 25.375 a blended z' of 158
       against a dark level of 160 gives -1 before the clamp.
     - serious
     - The source is dropped. The specification says why.
     - none needed
   * - E3
     - The specification said that only a gain below 1.0 saturates z. At GAIN 0x1000 with an
       OFFSET of one count or more, a count of 65,535 gives t = 2^28, r = 4,096 and z = 8,192,
       saturated to 8,191. With c = 100.375 the unsaturated z is 8,198, and the pixel leaves as
       65,436, 99 counts low, with no flag.
     - serious
     - z stays 13 bits wide, since widening it is no ECO-sized change. SATURATED (status bit 8)
       reports the loss in ``xdn_eco1``, and the tile's set travels with each pixel through the
       stabilizer because the set select flips before a window's last pixel leaves it. The
       specification gives the exact condition.
     - the ECO's bench runs: a saturating pixel in the reference window alone and in the
       current window alone, as the first and as the last pixel of a window, one saturating
       tile between clean tiles, two tiles in flight under long sink stalls, a NO_REF tile,
       GAIN and OFFSET just below and at the limit, a reset in a saturating tile. The
       ``tile_ctrl`` assertion "stabilizer pixel of a set that is opening".
   * - E4
     - Release 1.1 has 12,622 scan flops in eight chains of 1,577 or 1,578, and the floorplan
       check holds the chains to one flop apart. The new set bits sit side by side in
       ``tile_ctrl``, so adding each new flop to its nearest chain takes one chain to 1,579 or
       1,580 against 1,577.
     - serious
     - New flops go to the shortest chains first, one to a chain. The chain count and scan
       ports stay, and the scan description is written again.
     - the floorplan check and the scan shift on the ECO's layout in ``make signoff``: seven
       chains of 1,579 flops and one of 1,578, 2,057 bits shifted in the release 1.3 run
   * - E5
     - The nearest clock leaf with room can be a gated one. A flop hung there loads only while
       that gate is enabled, so its next state no longer matches the RTL.
     - minor
     - Each new flop takes a leaf with the gating that the RTL gives it, within the Liberty
       fanout limit of 8. The stabilizer and ``tile_ctrl`` are not gated, so every new flop
       takes an ungated leaf.
     - sign-off's equivalence check of ``xdn_eco1`` and the own clock report on its layout
   * - E6
     - If the ECO reuses a net of the released netlist as its source, tying that net low also
       changes the released logic. A comparison that pairs registers sees the new flops as free
       state that differs at ``m_axis_tdata[8]``.
     - minor
     - The proof against the release ties low the inputs of the ECO's own new cells that read
       the released netlist, 17 pins, and runs from reset, as the proof against release 1.0
       does. The one input left free carries the released next state of ``m_axis_tdata[8]``
       into the gate that ORs the flag into it, since tying it would change the released
       logic. A small case with the new register left on shows the proof failing.
     - the proof of the ECO's netlist against the released netlist
       (``tools/eco_equivalence.py``) in ``make signoff``
   * - E7
     - The design description lists ``rtl/`` and ``tb/`` from the project root, so a copy read
       from the ECO's folder still names the frozen RTL and the locked bench. The bench, RTL
       and mutant checks would then judge the release instead of the change.
     - minor
     - ``make eco-copy`` writes the ECO's design description with every path inside its copy in
       ``build/xdn_eco1``.
     - sign-off's bench and mutant checks of ``xdn_eco1``, which must see bit 8

Speed grade plan (release 1.4)
==============================

The plan of the 130 MHz grade ``xdn_fast`` was reviewed against its budgets, limits and mode
changes, with the kit's memory Liberty at hand, which gave F1 to F7.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - About 600 added flops at the scan flop's 68.95 um2 add 1.2 points of the 3.517 mm2 core,
       so the starting utilization leaves the floorplan check of ``xdn``, which holds 56% +- 0.5.
     - serious
     - The grade's floorplan check takes its own figure from the first synthesis of its full
       RTL, 58.2%, with the frozen outline as the reason (``flow/xdn_fast.tcl``). The outline,
       pins and macro arrangement stay those of ``xdn``.
     - the floorplan check of the grade on its placement in CI and on its final layout in
       ``make signoff-fast``, and its bad case in ``make checks-bad``
   * - F2
     - A registered ``m_axis_tready`` acts a cycle late. With beats A, B and C queued and TREADY
       at 0, 1, 1, 0, 0, 1, A is sent twice, B is stepped past and C leaves in cycle 6.
     - serious
     - Only the west stream's inputs are registered at the pins, which is legal because
       ``s_axis_tready`` is a flop, and a queue entry holds the beat that the pin register
       brings. ``m_axis_tready`` only loads a two-entry output register beside the east pins,
       and the inner logic sees its spare entry's full flag.
     - the locked bench's back-pressure runs on the grade, and ``make handshake``: the pattern
       on the east stream and every stall of the west stream at both grades, with a
       registered-ready copy of each stream unit that must fail
   * - F3
     - A compare one edge behind the capture registers makes the memory test 10,246 cycles, or
       leaves the last read's compare after ``mbist_done``. Capture registers held in reset by
       the memory test would fail the first read of a good memory.
     - serious
     - The compare stays on ``A_DOUT``, in sticky flops of four read bits each beside the
       pins, and their OR drives the fail bit. ``mbist_done`` still rises 10,245 cycles after
       ``mbist_run`` is sampled, counted stage by stage in the specification. The capture
       registers have no reset.
     - the locked bench's memory test run and ``make memory-faults`` on the grade, with a fault
       in the last read of the last element of every memory, and a late-compare copy that must
       miss it
   * - F4
     - The release 1.3 patch edits the stabilizer stage by stage, so a stage added in the same
       file breaks it, and new generate scopes rename registers that the released DEF holds.
     - serious
     - ``xdn`` and ``xdn_compact`` are built from the RTL and constraints of release 1.1, and
       ``xdn_eco1`` from the files of release 1.3, which make extracts into each build folder.
       ``rtl/`` at the released parameters is proved equal to release 1.1's RTL.
     - ``make release-compare`` for all three released layouts and ``make equivalence-release``
   * - F5
     - The output budget shrinks by 1.003 ns with the absolute 4.3 ns delay. The plan's
       0.39 ns was already the figure at 7.692 ns.
     - no change
     - The wording gives both figures. Every stream output comes from a flop beside its pin.
     - sign-off's port budgets in ``func``
   * - F6
     - The TopMetal1 straps are the block's supply pins, so 2.8 um straps change the abstract,
       while a check of size and pin positions would still pass.
     - minor
     - The straps keep the centre lines of ``xdn``. The integration notes give the width, and
       a drop-in check compares size, signal pin shapes and supply strap centre lines.
     - ``make CONFIG=xdn_fast check-dropin`` in ``make signoff-fast``, and its bad cases in
       ``make checks-bad``
   * - F7
     - The plan gave the stall allowance as margins over the work (13% and 28%), where a DMA
       that stalls 25% of the cycles at 130 MHz would take 34.7 ms a frame.
     - minor
     - The specification gives the shares of the cycles: 11.9% at 115 MHz and 22.0% at
       130 MHz.
     - none needed beyond the workload's tile interval

Release 1.3 as built
====================

Release 1.3 was read at commit ``da6b8d4``, not run again, which gave J1 to J5. All three
configurations had signed off, the ECO's frozen check and goals passed, and ``xdn`` rebuilt byte
for byte.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The derivative was signed off on ``62d6b98``, not on the release commit.
     - minor
     - Every configuration is signed off from one clean clone of the release commit, with an
       empty build folder: ``make signoff``, ``make signoff-compact``, ``make signoff-fast``,
       ``make views`` and ``make release-compare``.
     - the release 1.4 run (``runs/2026-12-26-release-1.4.rst``)
   * - J2
     - The release 1.3 record quoted the equivalence checker's log line with the checker's
       name, outside ``tools/``.
     - minor
     - The record quotes the line without the name. Log excerpts that name a tool belong in
       ``tools/``.
     - a search of the files outside ``tools/`` for the four tools' names
   * - J3
     - The merge commit ``d796306`` joined ``tools/`` and other files.
     - minor
     - Work from other branches is taken onto ``main`` commit by commit, with no merge
       commits, so a change to ``tools/`` stays in a commit of its own.
     - ``git log --merges`` after ``da6b8d4`` is empty
   * - J4
     - The README's picture showed the ECO's cells and wires on an empty die.
     - minor
     - The README opens with a small picture of a whole layout that ships, with its standard
       cells. The ECO's picture stays in its run record.
     - the README
   * - J5
     - The ECO raised the stage-slack spread of the block that ships from 0.376 to 0.867 ns.
       The new register ``stab_s6_saturated`` stands about 640 um from its data, at a clock
       leaf that had room, and the inverter that forms its input loads ``stab_s6_z[1]`` and takes
       0.115 ns from the stage that drives it.
     - minor
     - It stays as released, within the limit of 1.0 ns. A later ECO would put a copy of the
       inverter beside the driver of ``stab_s6_z[1]``, so that the far register no longer
       loads that stage's net, and would take a clock leaf nearer the data for the register.
     - the stage-slack check of ``xdn_eco1`` in ``make signoff``

Spare cells and metal-only ECO plan (release 1.5)
=================================================

The plan of the grade's spare-cell base ``xdn_fast_spares`` and its metal-only ECO
``xdn_fast_eco1`` was reviewed against the frozen checks, the project's own layout checks, scan,
reset and the budgets, with the release 1.3 ECO's scripts and records at hand, which gave S1 to
S9. K1 is the time of CI, which release 1.4 left above its aim.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The ECO ORs the released next state of the trailer's bit-8 register with the qualified
       flag, so both inputs of that gate are new. With every new input tied back, the gate gives
       a constant, a pixel of 256 leaves with bit 8 at 0 where the base gives 1, and the proof
       against the base fails on the first such beat.
     - serious
     - The proof ties only the inputs that carry the new function, low, where that passes the
       base logic, and leaves free every input that brings a base net to a rewired pin. The plan
       lists the tied pins, and ``scripts/eco_spares.py`` maps them onto the spare pins.
     - ``make CONFIG=xdn_fast_eco1 equivalence-eco`` in ``make signoff-fast``, and
       ``make equivalence-eco-bad`` on a small spare layout in ``make checks-bad``
   * - S2
     - ``make release-compare`` compares each release's rebuild with the current build of its
       configuration. A spare base built as ``xdn_fast`` holds every spare cell as a component
       that release 1.4's DEF lacks, so that comparison fails on every run.
     - serious
     - The spare base is a configuration of its own, ``xdn_fast_spares``, whose sign-off includes
       the locked grade limits. The ECO starts from it, and ``xdn_fast`` keeps building release
       1.4.
     - ``make release-compare`` with release 1.4 (``51e625b``) added
   * - S3
     - The stage-slack and pipeline fanout scripts find registers by instance name, such as
       ``stab_s<N>_``, so a stabilizer register on a spare named after its island is not seen. In
       release 1.3 such a register was its stage's worst path, and renaming the spare fails the
       frozen placement check.
     - serious
     - A used spare keeps its instance name, its output net takes the RTL name, and the ECO writes
       a map of used spares to RTL names, which both scripts and the compare point script read.
     - both checks on the ECO's layout in ``make signoff-fast``, ``make CONFIG=xdn_fast_eco1
       spare-map-bad``, and ``spare_map_bad`` in ``make checks-bad``
   * - S4
     - The forward line buffer is 703 um wide with about 36 um of free rows beside it. A plain
       300 um grid drops island columns there and leaves cells 450 to 650 um from any island.
     - minor
     - An island whose grid point falls on a macro or its halo moves to the nearest free rows of
       its own grid cell. The floorplan check reports the largest distance from a standard cell
       to a grid island against an aim of 250 um.
     - the floorplan check on the base's placement (``doc/floorplan.rst``, section Spare cells)
   * - S5
     - Sign-off's structure check takes entries only under the kinds that it reports, and spare
       flop outputs drive the next scan input, so they are not unloaded.
     - minor
     - The spares get no entry unless a run flags them, and then one for what it flagged, under
       its kind, with the reason.
     - the base's sign-off, whose structure check passed 6 of 6 with no entry for the spares in
       the development run
   * - S6
     - The block has two synchronized resets, and the memory test's tree runs along the bank pins
       in the channel, so a ``tile_saturated`` spare there could take the wrong one. Reset nets
       are buffered to a fanout of 8, and an island of 8 flops has no buffer for them.
     - minor
     - Every spare flop takes ``clk`` and the root of the stabilizer's reset before the trees are
       built, so both trees are built and buffered with them and the ECO edits neither. The
       placement stops unless that root comes from ``u_reset_sync``. Every new register of the
       patch takes that reset.
     - sign-off's equivalence of ``xdn_fast_eco1`` with the patched RTL, resets included, and the
       clock tree item of its frozen check
   * - S7
     - CI took 21.9 minutes on an idle machine at release 1.4, and release 1.3 put its ECO's
       patch, bench and four-state runs in CI. Doing the same for the grade's ECO gives about 23
       minutes.
     - minor
     - The grade ECO's bench and four-state runs run in ``make signoff-fast``, since the ECO needs
       a routed database.
     - the target lists of ``make test`` and ``make signoff-fast``, and K1
   * - S8
     - Release 1.4's run took 4 h 26 min with one sign-off at a time. The spare base and the ECO
       add about 75 and 70 minutes with their checks, close to a session's length with any
       repeat.
     - minor
     - The release run runs independent sign-offs side by side, since each DRC item takes one
       thread, and ``xdn_fast`` is compared byte for byte instead of being signed off again.
     - the release record's run times (``runs/2026-12-26-release-1.5.rst``): with up to four
       sign-offs side by side the run took from 22:37 to 02:30 (3 h 53 min) for five configurations, against 4 h 26 min one at a time
       for four configurations in release 1.4
   * - S9
     - 36 islands of about 440 um2, two islands of 8 flops and their ties come to about
       18,000 um2, 0.51% of the core, not the 16,000 um2 and 0.45% that the plan gave.
     - minor
     - The area is taken from the built base. The grid of 42 islands and ties of at most 8 loads
       raise it further (``doc/floorplan.rst``, section Spare cells).
     - the floorplan check's spare area on the base
   * - K1
     - CI took 21.9 minutes on an idle machine at release 1.4, against an aim of about 20
       minutes.
     - minor
     - The grade ECO's bench and four-state runs stay out of CI, and CI runs independent parts
       side by side.
     - the README's CI time on an idle machine: 6.6 minutes (395 s) for a fresh clone of the
       release commit ``562734b`` with an empty HOME
