=================
Integration notes
=================

``xdn`` is the wavelet-domain X-ray denoiser of the cardiac imaging processor, a flat IHP
SG13G2 block with one 115 MHz clock and six SRAM macros. It takes tiles from the tile DMA on
its west edge and sends denoised tiles to the write-back DMA on its east edge. These notes give
what you need to place it in the chip, feed it and configure it.

Views
=====

``make views`` writes the hand-off views of the blocks that ship, ``xdn_eco1`` into
``build/xdn_eco1/handoff/`` from its ECO layout in ``build/xdn_eco1/flow/`` and the 130 MHz block
``xdn_fast_eco1`` into ``build/xdn_fast_eco1/handoff/`` from its ECO layout in
``build/xdn_fast_eco1/flow/``, and those of ``xdn_compact`` into
``build/xdn_compact/handoff/``, and then checks them. The files are named ``xdn.*`` in each, after
the top module, and the grade's Liberty files ``xdn_slow.lib`` and ``xdn_fast.lib`` are its slow
and fast corners like those of the others. Every file names its generator in its head, and for the
GDS that is its library name. ``make CONFIG=xdn views-level`` writes the views of ``xdn`` as
released in 1.1 into ``build/handoff/``.

The GDS of ``xdn`` carries the time of its build in its library and cell headers, as release
1.1's does, so two builds of the same layout differ in their hash. Compare them with ``make
release-compare``, which builds releases 1.1 to 1.4 from their commits and holds the final DEF of
``xdn``, ``xdn_compact``, ``xdn_eco1`` and ``xdn_fast`` to theirs byte for byte and each GDS by a
layout XOR. Add ``-j5`` to run the four release builds beside the current ones. The GDS of every
configuration but ``xdn`` is written with zero dates, so a rebuild of the same layout gives the same
bytes.

The released layouts are rebuilt from their releases' sources, whatever ``rtl/`` and
``constraints/`` hold in your checkout. ``make gds`` and ``make CONFIG=xdn_compact gds`` extract
``rtl/`` and ``constraints/`` of release 1.1 (commit ``fb709fe``) into ``release_sources/`` of
their build folder, and synthesis and layout read them there. The ECO's copy in
``build/xdn_eco1/`` takes its RTL, bench, model, cases, constraints and settings from release 1.3
(commit ``4eb80a6``) before its patch is applied. The synthesis and layout scripts are those of
your checkout, which ``make release-compare`` shows still give the released DEFs. The sources
come from the commits, so your clone must hold the whole history. Sign-off of ``xdn`` reads the
current RTL, which ``make equivalence-release`` proves equal to release 1.1's from reset, memory
test included, when no grade define is given.

====================  ==================  ============================  ==================================
view                  file                corner or mode                generator
====================  ==================  ============================  ==================================
GDS                   ``xdn.gds``                                       ``scripts/merge_gds.py``
LEF abstract          ``xdn.lef``                                       ``flow/abstract.tcl``, obstructions
                                                                        opened by
                                                                        ``scripts/cut_obstructions.py``
Liberty               ``xdn_slow.lib``    slow, 1.08 V, 125 C           ``flow/timing_model.tcl``, early
                                                                        loads by
                                                                        ``scripts/model_loads.py``
Liberty               ``xdn_fast.lib``    fast, 1.32 V, -40 C (SRAMs    ``flow/timing_model.tcl``, early
                                          -55 C)                        loads by
                                                                        ``scripts/model_loads.py``
netlist               ``xdn.v``                                         ``flow/final.tcl``
SPEF                  ``xdn.spef``        the router's one extraction   ``flow/final.tcl``
SPEF                  ``xdn_slow.spef``   slow, maximum RC              sign-off's ``parasitics`` check
SPEF                  ``xdn_fast.spef``   fast, minimum RC              sign-off's ``parasitics`` check
SDC                   ``xdn_func.sdc``,   modes ``func`` and ``shift``  ``flow/final.tcl``, with the
                      ``xdn_shift.sdc``                                 driving cell's library unnamed
scan description      ``xdn_scan.txt``    mode ``shift``                ``scripts/scan_chains.py``
====================  ==================  ============================  ==================================

The outline is frozen at 2,316.48 x 1,546.02 um. The netlist is the routed netlist with the scan
chains stitched. ``xdn_slow.spef`` and ``xdn_fast.spef`` are the parasitics that sign-off
extracted and timed the block with, so use them for flat timing of the chip. Each Liberty model
is written from the one of these two files that belongs to its corner. ``xdn.spef`` is the
router's own single extraction. Each Liberty model is written in a session that holds only its
own corner's libraries, because with both loaded the fast model takes the slow clock-to-output
delays and hides hold misses at the chip level. The models are written from the functional
constraints without the input driving cell, which the model would otherwise count into every
arc. The models include the block's clock insertion delay from ``clk`` to the registers, whose
mean is 2.091 ns at the slow corner and 0.897 ns at the fast corner in the models of the release
1.1 run (``runs/2026-12-25-release-1.1.rst``), so balance the chip's clock tree against the models and
not against an ideal clock.

A Liberty model gives each input's wire as a lumped pin capacitance, which your driver charges
at once, while in the flat block the wire's resistance shields its far end. The first cells of
``s_axis_tdata[0]`` to ``s_axis_tdata[11]`` stand 750 to 1,870 um inside the block, so these
inputs have long wires, up to 0.382 pF at the slow corner and 0.301 pF at the fast corner on
``s_axis_tdata[9]``. Size your drivers for these capacitances, which each pin gives as its
``capacitance`` and as the maximum of its capacitance range. The minimum of each range is a
smaller early load, 58% to 98% of the wire's capacitance, at which an ``sg13g2_buf_4``, the
driver that the port limits assume, gives the flat block's hold slack. Your timer must read the
capacitance ranges, because with the whole wire as the early load hold reads up to 0.127 ns
optimistic at the slow corner. A stronger driver sees less of the wire than the fitted load, so
hold reads optimistic again: up to 0.022 ns with an ``sg13g2_buf_8`` and 0.015 ns with an
``sg13g2_buf_16`` in the harness. If you drive these inputs harder than with an
``sg13g2_buf_4``, time them flat with ``xdn_slow.spef`` and ``xdn_fast.spef``. A weaker driver
makes hold read pessimistic. The model can also express the bound on the release of
``rst_n`` only as a setup check against ``clk``, which counts the block's clock insertion delay.
The block's own constraint bounds that release to one period from the pin with the clock latency
ignored, so your chip constraint for ``rst_n`` must keep that bound itself.

The abstract blocks every layer from Metal1 to TopMetal1 over the whole block, except an opening
around each pin that reaches one spacing of its layer beyond the pin (0.21 um on Metal2 and
Metal3, 1.64 um on TopMetal1). The chip reaches the signal pins at the block's edge on their own
layer, and the supply straps from TopMetal2. Nothing in the abstract or the GDS is on TopMetal2.

Scan description
----------------

``xdn_scan.txt`` is traced from the routed netlist. It opens with the shift protocol: the clock
and its highest shift frequency, which is the reciprocal of the period of mode ``shift``, the
values of ``test_mode`` and ``scan_en`` that mode ``shift`` holds, and the shift, capture, load
and unload steps. Each chain then follows with its ports, its length, whether it inverts its data
and its flops by instance name, in order from ``scan_in[i]`` to ``scan_out[i]``. The script fails
on a broken chain, on a flop in two chains and on a scan flop in no chain, and ``make checks-bad``
shows it failing on a flop left out of its chain (``tests/cases/scan_chains_bad``). In the release 1.1
run (commit ``fb709fe``) the eight chains hold 1,577 or 1,578 flops each, 12,622 in all with the
memory test's 66 flops among them, none inverted, and shift at up to 25 MHz.

Checks of the views
-------------------

``make views`` runs four checks after it writes the views. Each fails on a mismatch and on an
input that it cannot read. ``make checks-bad`` shows each of them failing on a hand-written bad
input in ``tests/cases/`` (``abstract_bad``, ``netlist_bad``, ``model_bad`` and
``headers_bad``). ``make views-bad`` shows the model check failing when the fast model is timed
as the slow one and when the flat block is read without its parasitics, which needs a routed
layout.

==========================  ===============================  ============================================
check                       script                           fails when
==========================  ===============================  ============================================
abstract and GDS            ``scripts/check_abstract.py``    the LEF size, the DEF die or the GDS outline
                                                             is not the frozen outline, a port of the
                                                             final DEF is missing in the LEF or differs
                                                             in direction, layer or place, a supply pin
                                                             is off TopMetal1, Metal1 to Metal5 are open
                                                             more than 1 um from a pin, an obstruction
                                                             covers a pin, the LEF names TopMetal2 or
                                                             TopVia2, or a pin has no label on its shape
                                                             in the GDS
netlist                     ``scripts/check_netlist.py``     the hand-off netlist differs in any port,
                                                             wire, assign or pin connection from the
                                                             netlist of the sign-off run, the views'
                                                             DEF is not the one that the run read, or
                                                             the run did not pass
Liberty models              ``scripts/model_harness.py``,    a port's setup or hold slack in the harness
                            ``scripts/model_harness.tcl``    is larger in the model than in the flat
                                                             block by more than 0.010 ns, smaller by
                                                             more than 0.010 ns in hold or 0.200 ns in
                                                             setup, or has a path in one of them only
generator lines             ``scripts/check_headers.py``     a hand-off file names no generator in its
                                                             first ten lines
==========================  ===============================  ============================================

Sign-off reads the layout as the DEF that ``[files] def`` names in ``signoff/xdn.toml``
(``build/flow/final.def``), and writes from it the netlist that its gate-level simulation reads,
``layout/final.v`` in its run folder. The netlist check compares the hand-off netlist with that
file statement by statement, because the two writers order pins and wires differently. It reads
the run that ``SIGNOFF_DIR`` names (``build/so_full`` by default).

The model check builds a harness with a register on the chip side of every port, clocked at the
period of mode ``func``. Each input is driven through the driving cell of the functional
constraints. The harness registers take the ports' budgets from ``xdn_func.sdc`` as clock
latencies, counted from the mean clock arrival at the block's registers, and ``scan_en`` and
``test_mode`` are held at 0. The harness is timed twice at each corner in a session of its own,
once with the block's model and once with the routed netlist and its parasitics, and each port's
worst setup and hold slack is compared. The flat session reads sign-off's extraction of the
corner, the same file that the model was written from. The port nets are read again at the
harness level, so that their wires join the harness's drivers, and the flat session stops if any
loaded wire of the block has no parasitics.

A model is optimistic where it reads more slack than the flat block. The check allows 0.010 ns
on the optimistic side of setup and hold and on the pessimistic side of hold, and 0.200 ns on
the pessimistic side of setup. Setup keeps the whole wire as the late load, so the model reads
it pessimistic by the extra delay of the driver into the lumped wire.

The figures below are from ``make views`` in the release 1.1 run (commit ``fb709fe``, from a
clean checkout), against that run's sign-off:

==========================  ================================================================
check                       result
==========================  ================================================================
abstract and GDS            pass: outline 2,316.48 x 1,546.02 um in the LEF, the DEF and the
                            GDS, 70 pins with equal shapes, VDD and VSS on TopMetal1 only, no
                            TopMetal2 or TopVia2, 70 of 70 pin labels in the GDS
netlist                     pass: 67,337 instances equal to sign-off's ``layout/final.v``,
                            DEF equal to the one that sign-off read, verdict PASS
Liberty model, slow         pass: hold within 0.0002 ns of the flat block on both sides, setup
                            0.128 ns pessimistic at ``s_axis_tdata[1]``
Liberty model, fast         pass: hold within 0.0002 ns of the flat block on both sides, setup
                            0.048 ns pessimistic at ``s_axis_tdata[1]``
generator lines             pass: 11 files
==========================  ================================================================

Every setup difference above 10 ps, at either corner, is at one of ``s_axis_tdata[0]`` to
``s_axis_tdata[11]``, and the largest are at the bits with the longest wires. Every other port
agrees within 3.5 ps in setup. The harness loads each output with its register alone, not with
the 20 fF of the constraints, and drives each input through an ``sg13g2_buf_4`` only.

Supply
======

VDD and VSS come in on vertical TopMetal1 straps, 2.2 um wide, each net repeating every
75.6 um with an offset of 13.6 um (``flow/settings.tcl``). The LEF abstract gives their exact
places. The block draws nothing on TopMetal2, so the chip's TopMetal2 can run over it.

The chip must feed the straps from horizontal TopMetal2 straps of its own grid, with TopVia2
where they cross. The block was signed off with this chip grid assumed over it:

=========================  =========================================================
chip grid                  assumed value
=========================  =========================================================
strap width                10 um on TopMetal2
pitch of each net          200 um, VDD and VSS alternating every 100 um
first straps               VDD 50 um and VSS 150 um above the die's lower edge
=========================  =========================================================

Sign-off fed each rail only at the crossings of that grid with the block's straps, 240 points
on VDD and 217 on VSS (``scripts/supply_feed.py``), and found a static drop of 0.069% on VDD and
0.104% on VSS at the workload's 62.2 mW in the release 1.1 run. At the memory test's 75.9 mW
the drop is 0.073% on VDD and 0.085% on VSS (section Memory test). ``doc/floorplan.rst`` gives
the reasons for the
assumption and the current density of every layer. A grid with the same or a finer pitch
serves. A coarser one must be checked again with ``make supply-feed`` after its values change in
the script.

The limit of 3% per rail covers the whole supply path from the pads to the cells. The block
takes 0.10% of it, so the chip's grid, bumps and package may take at most 2.9% on each rail,
measured at the crossings above.

Clock
=====

``clk`` enters on the south edge and drives one tree, balanced over all 12,558 registers. The
Liberty models include its insertion delay, so you balance the chip's clock tree against the
models and not against an ideal clock.

=============================================  ==============  ==============
figure                                         slow corner     fast corner
=============================================  ==============  ==============
mean arrival at the registers from ``clk``     2.015 ns        0.873 ns
spread of the register arrivals                0.189 ns        0.079 ns
memory clock pins, ahead of the mean           0.27-0.52 ns    0.11-0.22 ns
=============================================  ==============  ==============

These figures come from the own clock report (``make check-final-clock``) of the release 1.1
run, on the routed layout with the router's extraction and ``clk`` driven by the constraints'
``sg13g2_buf_4``. Sign-off's extraction at maximum and minimum RC gives a mean arrival of
2.133 ns and 0.910 ns, and the models, which leave the driver out, 2.091 ns and 0.897 ns. The
two clock pins of each memory are driven from one net and arrive within 0.1 ps of each other.

The six memories are clocked early on purpose. Their read paths to the capture registers are
the tightest in the block, and their inputs ask for up to 0.97 ns of hold, so an early memory
clock helps both. The memory clocks are branches of the same tree and need nothing from the
chip.

The port budgets count from the mean register arrival. On top of them, the chip's clock at its
own port registers may arrive up to 0.141 ns earlier and 0.156 ns later than the models give,
because those are the smallest hold slacks at the block's inputs (at ``scan_in[0]``) and
outputs (at ``m_axis_tlast``), both at the fast corner. Setup leaves more room (0.926 ns at the
inputs and 1.396 ns at the outputs, slow corner). These slacks come from the router's timing of
the release 1.1 layout with sign-off's parasitics (``make path-groups``).

Pins and port timing
====================

=====  ===================================================  ======  ========================
side   ports                                                layer   budget (func)
=====  ===================================================  ======  ========================
west   ``s_axis_tdata``, ``tuser``, ``tlast``, ``tvalid``,  Metal3  input 3.5 ns,
       ``tready``                                                   output 4.3 ns
east   ``m_axis_tdata``, ``tuser``, ``tlast``, ``tvalid``,  Metal3  output 4.3 ns,
       ``tready``                                                   input 3.5 ns
south  ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,      Metal2  as above, ``rst_n`` one
       ``scan_in[7:0]``, ``scan_out[7:0]``,                         period
       ``mbist_run``, ``mbist_done``, ``mbist_fail[5:0]``
=====  ===================================================  ======  ========================

The west pins lie in the lower part of the west edge and the east pins in the upper part of the
east edge. The delays are counted from the mean clock arrival at the block's registers. The
block assumes an ``sg13g2_buf_4`` driving each input and 20 fF on each output. In mode
``shift`` every port has 10 ns each way.

Reset and the DMA engines
=========================

``rst_n`` is asynchronous and must be held low for at least 3 cycles of ``clk``. The block
leaves reset two rising edges after release, and ``s_axis_tready`` and ``m_axis_tvalid`` stay
low until then. A reset abandons every packet and tile in progress on both ports, so after a
reset both DMA engines must abandon the packet or tile that the reset cut:

* The tile DMA must start again with the first beat of a configuration packet or a tile
  header, because a packet's later beats carry no mark that the block could resynchronize on.
* The write-back DMA must drop the part of a tile that it has taken, because the block sends
  no more of it.

The block's registers return to their reset values, so you must configure it again after a
reset unless the reset values suit.

Configuration
=============

The block is configured in-band by configuration packets on the input stream. The packet
format and the register map are in the interface document (``interface.rst``). To configure
it:

#. Compute GAIN = round(4096 a) and SCALE = round(32768 / a), each limited to 0xFFFF, and
   OFFSET = round(4096 c) as a 32-bit two's-complement value, for the detector gain a and c =
   3/8 a^2 + s^2 - a g (dark offset g, read noise s). A gain below 1.0 sets GAIN_LOW in every
   trailer. At a gain of 1.0 the top counts saturate in the stabilizer as well once c is one
   count or more (the specification gives the exact condition), and only ``xdn_eco1`` marks
   such tiles, with SATURATED.
#. Compute INV_SCALE = floor(2^42 / SCALE) (32 bits) and INV_GAIN = round(2^27 / GAIN),
   limited to 0xFFFF, from the SCALE and GAIN that you write. The block does not derive them, and the drift
   bound of the specification holds only for these values.
#. Choose the noise factors for the curve size. The curve index is about NOISE_FACTOR x
   ``|d|`` / m, with m the tile noise mean, so a factor of CURVE_ENTRIES / k makes the curve span
   ``|d|`` up to k m. This build has 32 entries, and the reset factor of 8 spans 4 m.
#. Write the registers, the factors and the 32 curve entries (Q0.12) in one or more packets.
   One packet from 0x000 to 0x007 sets the detector and NOISE_MIN without touching
   NOISE_MEAN. Send every packet of a change before the next tile header, because a tile
   uses whatever the registers hold when its pixels pass.
   You can also write NOISE_MEAN to set the noise mean that the next tiles start from.

Configure only between tiles. A configuration packet waits at the input until no tile is in
flight, which stalls the tile DMA while the block drains, so send configuration once a frame
or less often. New values apply from the next tile header. After reset and after every
configuration packet the block recomputes its noise levels from the kept mean, which takes a
few hundred cycles and ends long before the next tile's current window.

Scan and test
=============

============  ===========  ===============  ================================================
use           ``scan_en``  ``test_mode``    notes
============  ===========  ===============  ================================================
functional    0            0                reset through the synchronizer
shift         1            1                every clock gate open, at most 25 MHz (40 ns)
capture       0            1                ``rst_n`` drives every reset pin directly
============  ===========  ===============  ================================================

There are eight chains, from ``scan_in[i]`` to ``scan_out[i]``, whose lengths differ by one
flop at most. Every flop is in a chain except the flops of the two reset synchronizers. The
SRAM contents are not scanned, and the memory test (below) tests them. The chain order is set
by placement and is given by the routed netlist. Change ``rst_n`` in test mode only while the
clock is stopped. A shift of random bits through all eight chains of the routed netlist passes
in the simulator (``make check-scan``).

Shift at up to 25 MHz, as mode ``shift`` times it. Capture can run at up to 115 MHz. Sign-off
does not time capture, so ``make path-groups`` times it on its own with
``constraints/capture.sdc``, which holds ``test_mode`` high and ``scan_en`` low at the functional
period and port budgets. Because the synchronizer is bypassed, ``rst_n`` is bounded to one
period there as in mode ``shift``. On the release 1.1 layout, with sign-off's parasitics of
the release run (``make path-groups`` in ``make signoff``), every group meets at both corners:

=======  ===========================  ===========================
group    setup slack, slow / fast     hold slack, slow / fast
=======  ===========================  ===========================
in2reg   0.926 / 3.364 ns             0.523 / 0.141 ns
reg2reg  1.088 / 5.511 ns             0.349 / 0.116 ns
reg2mem  1.708 / 5.727 ns             0.350 / 0.122 ns
mem2reg  0.578 / 5.545 ns             4.536 / 1.596 ns
reg2out  1.396 / 3.173 ns             0.526 / 0.156 ns
reset    1.541 / 5.697 ns             no path
=======  ===========================  ===========================

The clocked groups read the same slacks as in mode ``func``, because ``test_mode`` reaches only
the bypass multiplexers of the two reset synchronizers. The reset group starts at ``rst_n`` and reads the slack of
mode ``shift``, whose bound it shares. These figures come from the project's own timing with the
router's timer, not from sign-off, and ``scan_en`` is constant in every timed case, so its change
between shift and capture is not timed.

Scan does not test everything:

* The six memory arrays are not in the chains. The memory test below covers them.
* In capture the memories hold whatever the last functional cycles wrote, and their read data
  cannot be set from the chains. The functional logic between the memory outputs and the next
  flops, and the address, data and enable logic that ends only at memory inputs, is therefore
  not covered by plain stuck-at patterns. The memory test does not cover it either, because it
  reaches the arrays through the test side of each macro's input multiplexer. An ATPG that models
  the memories (patterns that write and then read through them), or functional patterns sent
  through the input stream and read back on the output stream, must cover it.

Memory test
===========

The block tests its six SRAM arrays at speed with a built-in March C- test on ``clk`` at
115 MHz. The specification's section Memory test gives the algorithm, the exact length and the
meaning of each fail bit. The tester or the chip's test controller runs it from the south pins:

#. Hold ``test_mode`` and ``scan_en`` low, run ``clk`` at up to 115 MHz, and release ``rst_n``.
#. Raise ``mbist_run`` and hold it high. It is synchronized inside the block, so it may change
   at any time. The functional logic goes into reset three edges later, as in any reset
   (section Reset and the DMA engines), so both DMA engines must abandon the packet or tile that
   the test cuts.
#. Wait for ``mbist_done``, 10,245 rising edges of ``clk`` after the edge that first samples
   ``mbist_run`` high (89.1 us at 115 MHz). Then read ``mbist_fail[5:0]``. A bit that is high
   names a failing array: bits 0 to 3 are the coefficient banks, bit 4 the forward engine's line
   buffer and bit 5 the inverse engine's.
#. Lower ``mbist_run`` and hold it low for at least 3 cycles before the next test. The
   functional logic leaves reset three edges after the edge that samples it low once
   ``mbist_done`` has risen, four after a test stopped early, with every register at its reset
   value, so configure the block again before the next tile.

The memories hold the test's last pattern afterwards. The block processes the next tile as it
does after any reset, which the bench run ``memory_test`` checks bit for bit. Lowering ``mbist_run`` before ``mbist_done`` stops the test, and a new test
clears the fail bits. ``rst_n`` resets the test as well, so keep it high while the test runs.
The ports keep the budgets of the other south test pins in mode ``func`` (table above).

Each memory's test clock pin is tied to the net of its functional clock pin, with no gate, so
the test needs nothing from the chip's clock tree. On the routed layout the two clock pins of
each memory differ by at most 10 ps, which the own clock report checks (``make
check-final-clock``).

The test draws more power than the workload, because every bank is read or written in nearly
every cycle. In the release 1.1 run (``make memory-test-power``, typical corner):

==========================  ==============  ==============
figure                      workload        memory test
==========================  ==============  ==============
power                       62.2 mW         75.9 mW
power in the memories       11.6 mW         32.4 mW
static drop on VDD          0.069%          0.073%
static drop on VSS          0.104%          0.085%
==========================  ==============  ==============

The drops are sign-off's, with the memory test's activity given to its power and IR items. The
memory power rests on the macros' Liberty energies weighted by each enable's own activity, as
if the enables were independent. In the memory test they are not, and an estimate from the same
energies and the test's access pattern gives about 9 mW more, about 85 mW in all
(``runs/2026-12-25-memory-test-power.rst``). The drop stays far inside the limit at that power.
The line buffers are active in about a quarter of the cycles, because each acts on half the
addresses and on one port at a time.

The test finds stuck-at, transition, coupling and address-decoder faults of the arrays. It does
not test the functional address, data and enable paths into the macros, because it drives each
array through the test side of the macro's input multiplexer. Those paths, and the functional
logic that reads the memory outputs, need functional patterns or an ATPG that models the
memories (section Scan and test).

Metal fill
==========

The block is not filled. Every metal layer must meet the kit's density rules after the chip's
fill: 35% to 60% on Metal1 to Metal5 and 25% to 70% on TopMetal1 and TopMetal2. The chip's fill
must cover the block as well, outside the memory macros, whose layouts are the kit's, and must
keep the kit's spacing to the block's wires. The block was timed without fill. Its slack (setup
+0.578 ns at the slow corner, hold +0.116 ns at the fast corner) must absorb the coupling that
the fill adds, so use floating fill and check the filled block's timing at the chip level.
Sign-off's density item was not run, because it judges only a filled layout.

Compact derivative
==================

``xdn_compact`` is the same block in a die of 2,175.36 x 1,447.74 um. Its RTL, netlist before
layout, ports, pin sides and layers, modes, constraints and configuration packets are those of
``xdn``, so everything above holds for it except the figures of its own layout, which follow.
``make CONFIG=xdn_compact views`` (part of ``make views``) writes its views into
``build/xdn_compact/handoff/`` under the same file names, with the top module still ``xdn``. Its GDS
is written without dates, so a rebuild of the same layout gives the same bytes.

The pins keep their sides and layers but not their places, which the LEF abstract gives. The
TopMetal1 supply straps are 2.8 um wide at the same 75.6 um pitch and 13.6 um offset. With the
assumed chip grid of section Supply the block was fed at 196 VDD and 203 VSS points, and took
0.112% of the 3% on VDD, so the chip's grid, bumps and package may take at most 2.88% on each
rail. The figures below are from the derivative's sign-off and ``make views`` in the release 1.2
run:

==============================================  ================  ================
figure                                          slow corner       fast corner
==============================================  ================  ================
mean arrival at the registers from ``clk``      2.282 ns          0.993 ns
spread of the register arrivals                 0.238 ns          0.096 ns
memory clock pins, ahead of the mean            0.31-0.46 ns      0.13-0.21 ns
block latency in the model harness              2.322 ns          1.000 ns
worst setup, model against flat block           0.113 ns          0.047 ns
                                                pessimistic       pessimistic
worst hold, model against flat block            within 0.2 ps     within 0.2 ps
==============================================  ================  ================

Clock figures are from the own clock report on the router's extraction. Power is 62.3 mW on the
workload and 76.1 mW in the memory test (typical corner), with static drops of 0.112% and 0.090%
on the workload and 0.100% and 0.087% in the memory test (VDD and VSS). The worst current-density
ratio is 0.587 on the workload and 0.536 in the memory test.

Saturation flag ECO (release 1.3)
=================================

From release 1.3 the block that ships is ``xdn_eco1``. It is ``xdn`` with the trailer's status
bit 8, SATURATED, added by an ECO on the routed layout of release 1.1. The bit marks a tile in
which the stabilizer saturated z for a pixel of either window (specification, section
Saturation flag). ``xdn`` as released in 1.1 and ``xdn_compact`` keep bit 8 at 0.

The ECO keeps the ports, pins, pin order, outline and clock tree of ``xdn``. Every cell of
``xdn`` keeps its place, except the filler cells that the new cells replace. The trailer leaves in the same cycles, every other status bit keeps its meaning and
the configuration is unchanged, so a chip built for ``xdn`` takes ``xdn_eco1`` as it is. If
your software treats status bits 15 to 8 as reserved, let it read bit 8 from release 1.3 on.
The hand-off views of release 1.3 are written from the ECO's layout in ``build/xdn_eco1``. The
clock, timing and supply figures of these notes are those of ``xdn``.

Speed grade (release 1.4)
=========================

``xdn_fast`` is the 130 MHz grade of the block and a drop-in for ``xdn``, which means that a chip
built for ``xdn`` takes it without a change to its floorplan, its routing to the block or its supply
grid. Its LEF abstract has the outline of ``xdn`` (2,316.48 x 1,546.02 um), every signal pin with
the same name, direction, layer and shape, and the VDD and VSS straps on the same TopMetal1 centre
lines, where your TopMetal2 straps cross them as before. Only the strap width differs, 2.8 um
instead of 2.2 um. ``make CONFIG=xdn_fast check-dropin`` compares the grade's abstract with that of
``xdn`` (``scripts/check_dropin.py``). It fails on any difference in size, origin, signal pin or
strap centre line, reports the strap widths and only counts the obstructions, which follow each
layout. ``make checks-bad`` shows it failing on a moved pin, another size, a shifted strap, a
missing pin and abstracts that it cannot read (``tests/cases/dropin_bad``).

The grade keeps every port budget, mode and cycle count of ``xdn`` at its own period: the input
and output delays of 3.5 and 4.3 ns stay absolute, so the output budget at 7.692 ns is 1.003 ns
smaller than at 8.695 ns, and every stream output comes from a flop beside its pin. The memory
test still takes 10,245 cycles (78.8 us at 130 MHz). The interface document gives the one cycle
by which ``s_axis_tready`` differs after a window that TLAST cut short.

The grade's figures, from its sign-off run on commit ``9dc8983``
(``runs/2026-12-26-fast-layout.rst``), at 130 MHz:

==============================================  ==========================================
figure                                          ``xdn_fast``
==============================================  ==========================================
TopMetal1 straps                                2.8 um wide, on the centre lines of ``xdn``
power, typical corner, workload / memory test   77.1 / 92.9 mW
static drop, VDD / VSS, workload                0.075% / 0.076%
static drop, VDD / VSS, memory test             0.067% / 0.077%
current density at 105 C, worst ratio           0.553 workload, 0.550 memory test (Via4)
mean register clock arrival, slow / fast        1.853 / 0.801 ns (own clock report)
spread of the register arrivals, slow / fast    0.206 / 0.091 ns
memory clock pins ahead of the mean, slow       0.59 to 0.71 ns
worst setup, ``func``, slow, 5% OCV             +0.281 ns (bank read into the memory test's
                                                sticky compare)
worst hold, slow / fast                         +0.082 / +0.043 ns
==============================================  ==========================================

The drops and the current density hold for the chip grid of section Supply, at 130 MHz. The
current density rises with the frequency. With 2.8 um straps its worst ratio lies on Via4 under
the straps, 0.553 of the limit, against the plan's estimate of about 1.0 with the straps of
``xdn``. The grade was not built with 2.2 um straps, so that case has no figure.

Spare cells and the 130 MHz ECO (release 1.5)
=============================================

From release 1.5 the 130 MHz block that ships is ``xdn_fast_eco1``. It is the grade laid out again
with spare cells, ``xdn_fast_spares`` (``doc/floorplan.rst``, section Spare cells), with the
trailer's status bit 8, SATURATED, wired into those spares in the metal layers. Bit 8 means what it
means in ``xdn_eco1`` (specification, section Saturation flag), so both blocks that ship now set it,
and every other status bit, cycle count and configuration packet is that of ``xdn_fast``. Its
ports, pins, pin order, outline and supply straps are those of ``xdn_fast``, and ``make
CONFIG=xdn_fast_eco1 check-dropin`` holds its abstract to that of ``xdn`` as for the grade. ``make
views`` writes its views, under the same file names, into ``build/xdn_fast_eco1/handoff/``.
``xdn_fast`` stays as released in 1.4 and keeps bit 8 at 0.

The spare flops are clocked from the ungated clock, so the tree reaches 184 more sinks spread over
the die and its insertion delay grows. Balance your clock tree against the Liberty models of
``xdn_fast_eco1``, not against those of ``xdn_fast``. The figures below are from the release 1.5
run (``runs/2026-12-26-release-1.5.rst``), timed by sign-off on its own extraction:

=============================================  ======================  ======================
figure                                         ``xdn_fast``            ``xdn_fast_eco1``
=============================================  ======================  ======================
clock latency (sign-off), register skew        1.968 ns, 0.203 ns      2.190 ns, 0.152 ns
worst setup, ``func``, slow                    +0.281 ns               +0.384 ns
worst hold, slow / fast                        +0.082 / +0.043 ns      +0.147 / +0.063 ns
``rst_n`` bound in ``shift``                   +1.586 ns               +0.381 ns
power, workload / memory test                  77.1 / 92.9 mW          78.9 / 94.9 mW
=============================================  ======================  ======================


Spares left
-----------

The ECO's report, ``build/xdn_fast_eco1/eco_spares/report.txt``, lists each used spare with the RTL signal that it now carries and the spares left in every island. By type, in
the development run of ``xdn_fast_eco1``:

===========================  ===========  ====  ====
spare type                   in the base  used  left
===========================  ===========  ====  ====
``sg13g2_sdfrbp_1``          184          10    174
``sg13g2_nand2_1``           84           3     81
``sg13g2_nor2_1``            84           4     80
``sg13g2_inv_1``             84           6     78
``sg13g2_and2_1``            42           2     40
``sg13g2_or2_1``             42           2     40
``sg13g2_a21oi_1``           42           2     40
``sg13g2_mux2_1``            42           0     42
``sg13g2_xor2_1``            42           0     42
``sg13g2_xnor2_1``           42           0     42
``sg13g2_o21ai_1``           42           0     42
``sg13g2_buf_2``             46           0     46
``sg13g2_dlygate4sd3_1``     42           0     42
===========================  ===========  ====  ====

The new stabilizer set pipeline and one ``tile_saturated`` bit take all 8 flops of the ``tile``
island, because their only base connections are ``frame_set`` and the tile controller. The
``stab`` island is unused. The other spares used lie in the grid islands ``r1c1``, ``r1c2``,
``r3c2``, ``r4c2``, ``r4c3`` and ``r5c3``. A spare flop whose output drives a ``scan_out`` port is
never used, because it ends its chain.

A later metal-only fix
----------------------

A later change of ``xdn_fast_eco1`` follows the steps of ``make CONFIG=xdn_fast_eco1 gds``:

1. Write the change as a patch in ``eco/`` of the block's sources, as ``eco/saturated_fast.patch``
   is. Every new register must be reset by the block's synchronized reset and clocked by the
   ungated clock, since the spare flops are. An enable is fine as a hold loop in the register's
   cone, but a register behind a clock gate cannot be mapped.
2. ``scripts/eco_plan.py`` compares the synthesized patched copy with the base netlist, with the
   unused spares left out (``--ignore``), finds the new and changed registers and their smallest
   cones, and reuses base nets that already carry a needed function.
3. ``scripts/eco_spares.py`` decomposes every plan cell into the island types (an ``a221oi``
   becomes three NAND2 and a NOR2, for example) and puts each onto the free spare of its type that
   keeps its nets shortest. It stops on a cell type without a decomposition, on a plan that needs
   a constant, and on a type with too few free spares.
4. The layout step connects the spares, gives each used flop's output net the RTL name of its
   register, and routes only the changed nets on Metal2 and Metal3 with every other wire held.
   Sign-off's extraction of the result must be clean.

Known limitations and open items
================================

The items below hold for ``xdn`` as released in 1.1 (commit ``fb709fe``,
``runs/2026-12-25-release-1.1.rst``). ``xdn`` keeps every one of them as released, because its
build must give the final DEF of release 1.1 byte for byte. Where the compact derivative
``xdn_compact`` answers an item, the item says so. Every other item holds for the derivative too,
and its own items are listed last.

The testbench is locked at release 1.1. A fault of the testbench that is found while it is
locked is not fixed in it. It is listed as a miss, with its figure, in ``tb/pending`` and in
this section. No such fault is known.

Timing
------

* The memory read paths are the tightest in the block. Release 1.1 made the memory test's
  compare logic a load on the coefficient banks' read data, and the block's worst setup slack at
  the slow corner fell by 0.206 ns, from +0.784 ns in release 1.0 to +0.578 ns. The worst path
  now runs from a bank's read data through the bank mux into the blend's reference register.
  ``xdn`` keeps this path as released. ``xdn_compact`` puts each compare gate behind a buffer
  beside the read pin and repairs setup to 0.6 ns before routing, and its worst functional read
  path has +0.669 ns (``runs/2026-12-25-compact-layout.rst``).
* The routed ECO repairs every load within 15% of its limit and raises every hold slack to
  0.1 ns, both on the router's own extraction (``routed_cap_margin`` and ``hold_margin`` in
  ``flow/settings.tcl``). Both are margins in place of a correlation with sign-off's extraction,
  which reads the slow corner's wires 1.12 times heavier. Without the load margin, the memory
  output ``u_dwt_fwd/u_line_buffer/u_macro/A_DOUT[22]`` read 58.0 fF in the flow and 64.67 fF in
  sign-off, against a limit of 64 fF. ``xdn`` keeps both margins as released. ``xdn_compact``
  replaces them with a repair that works on sign-off's own extraction of each round's layout and
  ends on a round that a fresh extraction finds clean. Its final layout holds 953 hold cells
  against 2,328 in release 1.1 (``make hold-cells``).
* The router's own extraction, which gives ``xdn.spef`` and the flow's stage reports, prices
  each via near 2 ohm, where the technology LEF and sign-off give 20 ohm on Via1 to Via4. Its
  net resistances therefore read 2.7 to 5.9 times lower than sign-off's (tenth to ninetieth
  percentile, on the derivative's layout). Time the chip with ``xdn_slow.spef`` and
  ``xdn_fast.spef``. Only the derivative's routed repair extracts with the LEF's cut resistance.
* Capture at 115 MHz is timed by the project's own run with the router's timer, not by
  sign-off, and the change of ``scan_en`` between shift and capture is not timed.
* The register arrivals spread over 0.189 ns routed at the slow corner (own clock report). The
  tree is balanced on estimated wires whose values are fitted to sign-off's extraction. The fit
  cannot price the leaf clock nets apart from the signal nets, because the router ignores a
  separate clock value, and the rest of the difference varies from net to net
  (``runs/2026-12-25-wire-calibration.rst``).
* The Liberty models' early input loads are fitted to an ``sg13g2_buf_4`` driver. On the long
  west input wires a stronger driver makes them read hold up to 0.022 ns better than the flat
  block, and a timer that ignores capacitance ranges up to 0.127 ns better, on the release 1.0
  layout (``runs/2026-12-25-timing-models.rst``). They read setup up to 0.128 ns worse in the
  release 1.1 run.
* The block is not filled, and its timing does not include fill. Sign-off's density item was
  not run, because it judges only a filled layout.

Supply
------

* The IR drop and the current density hold only for the assumed chip grid (TopMetal2 straps
  10 um wide every 200 um for each net, section Supply), at the workload's and the memory test's
  power at the typical corner.
* The kit gives current-density limits for 105 C only, so the current density is shown at
  105 C and not at the 125 C corner. The via limits follow the technology LEF's reading, which
  is 28 times stricter than the process specification's on Via1 to Via4.
* The memory power, and with it the memory test's power, is read as if each macro's enables
  were independent. That leaves out about 9 mW of the memory test's power, about 85 mW in all
  by an estimate from the macros' energies (section Memory test,
  ``runs/2026-12-25-memory-test-power.rst``).

Proofs and test coverage
------------------------

* Sign-off's mutant draw leaves five survivors, each covered by a proof
  (``doc/verification.rst``). The proof for the write-back queue holds while the queue holds at
  most three words, which an assertion checks in every four-state bench run and no proof
  covers. For two other survivors the step from the units' proofs to the whole inverse engine
  is argued, not proved. The survivor that flips a row bit of bank 3 is proved harmless for the
  bank. The step to the block is argued from the RTL, and its premise (every bank read finds a
  row written since reset) is an assertion checked in the four-state runs, not a proof.
* 252 of the 40,224 compare points of sign-off's RTL comparison (the multiplies and squares of
  the blend and both stabilizers) rest on random cycles. Every one lies in the cone of an output
  or memory input that the project's own equivalence proof covers (``make
  compare-point-cones``), but that proof reads the RTL through the synthesis front end alone.
* The proof against release 1.0 reads both designs through the same front end. A difference
  that shows only late after reset runs into its 600 s budget and fails without a trace.
* The memory test's fault runs place each fault kind at one site of each memory type, in the
  project's memory models.
* The functional address, data and enable paths into the memories, and the functional logic
  that reads their outputs, are covered neither by scan nor by the memory test (sections Scan
  and test and Memory test).

Size
----

* The block has 53,301 cells against the requirements' estimate of about 31,000 cells, and the
  specification gives the reason (section Size). The locked limit of 62,000 cells is a ceiling
  at twice that estimate, not a planned size, and the block passes it.

Saturation flag ECO
-------------------

``xdn_eco1`` keeps every item above that holds for ``xdn``, since it keeps the layout of ``xdn``
but for its new cells. Its own items are these.

* The new flops go into the shortest scan chains first, one to a chain. The chains run as
  vertical strips, so three new flops (``stab_s5_set``, ``stab_s6_set`` and
  ``tile_saturated[1]``) join chains far from them, and their splices add about 3.1, 2.2 and
  1.3 mm of scan wire by the stitching's estimate. That wire hangs on flop outputs that also feed
  the functional logic. Sign-off's timing and load limits pass with it.
  Placing each flop in its nearest chain and moving 15 flops between neighbouring chains would
  save about 9 mm of wire, but would put four new flops into one chain.
* Every ungated clock leaf near ``tile_ctrl`` already drives 8 sinks, so each new flop is placed
  within about 100 um of a leaf with room. The two SATURATED bits sit about 400 um from the rest
  of ``tile_ctrl``, and their data paths have ample slack.
* The stage-slack spread rose from 0.376 to 0.867 ns, within its limit of 1.0 ns. The new
  register ``stab_s6_saturated`` sits about 640 um of wire from the saturation decision that
  feeds it, to reach an ungated clock leaf with room, and its path has 0.725 ns of slack. The
  inverter in that path loads the decision away from its driver and takes 0.115 ns from
  ``stab_s6_z[1]`` (``runs/2026-12-26-release-1.3.rst``). An inverter beside the driver would give
  most of that back. No repair was tried.
* Sign-off's mutant draw put no mutant into the new logic. Of 15 mutants of the new lines run
  by hand, the one that takes ``stab_s6_set`` one stage early survives. It changes no output
  while no tile opens in the cycle in which a pixel enters the stabilizer. That premise is an
  assertion checked in the ECO's four-state runs, and the step from it to the outputs is argued,
  not proved.
* The ECO's bench has the locked limit of 12 runs, so four base runs are replaced by runs that
  play the base case and then saturating tiles. The base cases ``extremes`` and ``noise`` are
  not run alone on the ECO, since their expected status words differ there.
* The planner finds the changed registers and the nets to reuse by random simulation of both
  netlists (6,144 patterns). The proofs back it: sign-off's equivalence of the ECO netlist with
  the patched RTL's synthesis, and the project's proof of the ECO netlist with its new logic tied
  off against the released netlist. That proof leaves free the one input of the new OR gate
  that carries the released next state of ``m_axis_tdata[8]``.
* CI applies the patch and writes the ECO's cases again. The ECO's bench, four-state runs,
  layout and sign-off are made by ``make signoff`` alone.

Speed grade
-----------

These items hold for ``xdn_fast`` (release 1.4). Its RTL and layout are those of ``xdn`` with
the grade's additions, so the items above on proofs, memory paths, fill, the chip grid and
current density at 105 C hold for it too.

* After the padding of a window that TLAST cut short, ``s_axis_tready`` stays low one cycle
  longer than in ``xdn``. This is a miss against the interface document's own aim of the same
  acceptance rules cycle for cycle. A trial that raised the ready one cycle earlier broke the
  locked check that the ready is low while the block pads, so the cycle stays. A short window
  follows only a framing fault, and the tile interval does not change
  (``doc/verification.rst``, section Mutants of the 130 MHz grade).
* A beat that the grade parses again in the next cycle is marked by ``retry_valid``, not by
  ``held_valid``, and the ready is low for one cycle after it, as in ``xdn``. The locked check
  ``in_held_ready_low`` reads ``held_valid`` alone, so it does not judge that cycle. The
  project's bench ``xdn_ready_tb`` counts the low cycles before every beat of the tiles that it
  plays. That every retried beat gives exactly one such cycle beyond those tiles is argued from
  the RTL (``doc/microarchitecture.rst``), not proved.
* The proof that the grade's input queue entry never fills (``input_queue_empty``) assumes a
  source that holds each beat until it is taken, tiles in flight counted as ``tile_ctrl`` counts
  them, and an inverse that never falls back inside a reference window. The step from those
  assumptions to the block is argued. Coverage shows the entry's load branches unreached.
* A memory test mismatch shows on ``mbist_fail`` one edge earlier than in ``xdn``, still while
  the test runs. Both grades hold the fail bits final while ``mbist_done`` is high.
* The grade's placement bounds ``rst_n`` in ``shift`` 2.4 ns short of the period, because before
  the clock tree the input delay counts from zero instead of the tree's mean arrival
  (``reset_bound_lead`` in ``flow/xdn_fast.tcl``). Sign-off times the bound from the committed
  constraints, unchanged.
* The memories are clocked 0.8 ns ahead of the mean register arrival, against 0.5 ns in ``xdn``,
  because the memory test's compare from a bank's read pins missed by 0.024 ns with 0.5 ns on
  sign-off's parasitics. Paths into the memories keep about 4 ns of setup at the slow corner.
* Global routing ends with 16 tracks of overflow over the reduced layer capacity on 15 gcell
  edges (12 tracks on Metal2, 1 on Metal3, 3 on Metal4), each edge with free real tracks, and
  detailed routing is clean. The tightest area, at (1540.8, 892.8) to (1569.6, 921.6) um in the
  channel between the bank rows, asks for 101% of what detailed routing can fill.
* The grade's routed repair found its layout clean in its first round on sign-off's
  extraction (hold +0.055 ns against its floor of 0.05 ns, no load limit missed), so it added
  nothing, and its repair path ran on the grade only in earlier layouts of the record.
* CI places the grade and proves its placed netlist, and runs its bench, four-state runs and
  memory faults. Its mutants and layout are made by ``make signoff-fast``.

Spare cells and the 130 MHz ECO
-------------------------------

These items hold for ``xdn_fast_spares`` and ``xdn_fast_eco1``. Every item of the speed grade holds
for them too.

* The ECO leaves the masks from Metal4 up as they are in the base, which took three attempts
  (``doc/verification.rst``, section Metal-only ECO of the 130 MHz grade). Seven base nets that
  reach Metal4 or Metal5 and gain a load are joined through taps on Metal2 and Metal3 wires, some
  of them long (about 175 um for ``u_axis_out/_0069_``). The ECO's own route check waives the
  router's shorts between a tap and its own net, 8 in the development run, and sign-off's DRC
  judges the merged layout.

* The spare flops deepen the clock tree (section Spare cells and the 130 MHz ECO), so the block's
  clock insertion delay differs from that of ``xdn_fast``, although its abstract is a drop-in.
* The spare cells draw 1.045 mW at the workload, all in the 184 spare flops' clock pins, and the
  deeper clock tree 0.924 mW more than that of ``xdn_fast``: 1.8 mW of the base's 78.9 mW
  (``make CONFIG=xdn_fast_spares spare-power`` on the development run).
* The spares moved the placement enough that the base's stage-slack spread came to 1.031 ns on
  sign-off's parasitics in the development run, over the limit of 1.0 ns, through one stabilizer
  endpoint 0.45 ns faster than in ``xdn_fast``. The routed repair now brings every stage endpoint to
  within 0.9 ns of the best stage (``flow/xdn_fast_spares.tcl``).

* The planner and the mapping take every cell named ``spare_*`` as unused. An ECO on top of
  ``xdn_fast_eco1`` must first take the spares that ``spare_map.json`` lists as used out of both,
  or it would count them free and read the netlist without them.
* The ECO's bench, four-state runs, proof against the base and its failing case run in ``make
  signoff-fast`` alone, because the ECO works on a routed database. CI applies neither the grade's
  patch nor its cases.

Compact derivative
------------------

* The derivative's routed layout was clean on sign-off's first extraction, so its routed repair
  added nothing. Its repair path has run in two trial layouts, not in the released one: with a
  raised hold floor (``runs/2026-12-25-compact-layout.rst``), and at its standard targets on a
  layout with a 140 um spine, where round 1 repaired a memory output's load and a fresh extraction
  agreed with its prediction within 14 ps (``runs/2026-12-26-compact-spine-140.rst``).
* Its global route leaves up to 7 gcell edges of Metal2 and Metal4 over the reduced capacity in
  the spine above the lower bank row, each with free real tracks, and detailed routing is clean.
  A trial with a 140 um spine cut that to 4 edges and gave the bank reads 0.063 to 0.078 ns more,
  at the cost of 451 more hold cells and 0.54 ns less reset recovery margin in ``shift``; only its
  extraction ran, not sign-off (``runs/2026-12-26-compact-spine-140.rst``). The spine stays 100 um.
* The 2.8 um TopMetal1 straps were chosen from the plan's estimate of 1.03 with 2.2 um straps.
  A trial build of the derivative with 2.2 um straps measured 0.823 on the workload and 0.747 in
  the memory test, so the wider straps were not needed for the limit and keep margin only
  (``runs/2026-12-26-compact-2p2-straps.rst``). Only the power and IR items of sign-off ran on
  that trial layout.
* The setup repair to 0.6 ns before routing holds for every path. In this layout only the bank
  read paths lie below it.
* Its routed stage-slack spread is 0.531 ns against 0.376 ns in ``xdn``, and its fast-corner hold
  slack 0.055 ns against 0.116 ns.
* CI (``make test``) builds and checks the placement of the 130 MHz grade only. The derivative is
  built and checked by ``make signoff-compact``.
