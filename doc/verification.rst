============
Verification
============

``xdn`` is verified against a bit-exact Python model of the specification. The model writes
the expected output of the top-level testbench and of most unit benches, so a test passes only
when the RTL matches it beat for beat. Assertions in the RTL check the ordering rules of the
coefficient memory, and short scripts of the project check the floorplan, the pipeline
targets and the state after reset. Each of these checks is shown to fail on a deliberately bad
case.

Model
=====

``model/xdn_model.py`` implements the specification: the stabilizers, the transforms, the
blend, the noise estimator, framing, packets and trailers. ``python3 model/test_model.py``
runs its tests in about half a minute:

=========================  ================================================================  =========
test                       checks                                                            rows
=========================  ================================================================  =========
reconstruction             the transforms invert exactly, and the word map covers the        
                           1,600 home words once
drift                      a flat scene through 200 frames at gains 1.0, 2.02 and 3.7, and   R1, C1
                           every level 0 to 65,535 through the one-pixel loop, changes by
                           0.5 count at most
below_offset               counts below the offset (a = 2, g = 200, s = 8) stay dark         R2
flat_tiles                 flat, zero and saturated tiles floor the mean and the next tile   R4, C2
                           still denoises, and a divisor of 0 gives 65535
edge_undershoot            a negative z' beside a bright edge returns 0                      R13
framing                    the framing cases give 4,096 pixels and a trailer a tile, with    R6, C3
                           the flags of each fault
short_window_keeps_mean    a short window leaves the kept mean alone, a long one updates it  C2
configuration              a packet reruns the divider, NOISE_MEAN replaces the kept mean,   C5
                           the levels swap at a current window, reset restores registers
reset_case                 segments cut by a reset give no tile                              R5
schedule                   five back-to-back tiles in the schedule model                     R8, R10
=========================  ================================================================  =========

``model/schedule.py`` models the tile schedule cycle by cycle with the built pipeline latencies
(stabilizer 6, blend 4, inverse stabilizer 8). It reports the tile interval, the load of each
bank and read path over a tile and over its busiest 160 cycles, the waits of each stream, and
any broken ordering rule. It includes the cycle before each header in which the registered
``s_axis_tready`` is low while the block looks at the beat, so it gives the bench's 12,803 cycles
a tile, and ``test_schedule`` requires that figure. Every bank and read path of the coefficient
memory stays below 90% even in its busiest 160 cycles, a write-back waits at most 2 cycles and
an inverse read at most 4.

``--grade fast`` takes the cycle counts of the 130 MHz grade, and ``make model`` runs both:

======================================  ========  =====
cycle count                             released  fast
======================================  ========  =====
west pins to the parser                 0         1
stabilizer                              6         7
reference read to the blend's input     2         3
blend                                   4         5
inverse read, grant to data             2         3
write-back queue entries                4         5
======================================  ========  =====

The grade also gives 12,803 cycles a tile, with a write-back wait of at most 3 cycles, an
inverse read wait of at most 6, at most 3 words in the write-back queue and 13 more cycles from
a header to its trailer (13,829).

``model/gen_cases.py`` writes the stimulus and expected output of each top-level case into
``tests/cases/NAME/``.

Unit benches
============

The unit benches in ``tests/unit/`` run in Verilator with assertions on. Where vectors are
needed, a ``NAME_vectors.py`` script writes them from the model into the build folder at run
time.

==================  ===================  ==================================================================
unit                runner               what the bench covers
==================  ===================  ==================================================================
``stabilizer``      ``run_unit.py``      every count at three settings, corner and random settings, fixed
                                         latency
``inv_stabilizer``  ``run_unit.py``      every input at three settings, corner and random settings, fixed
                                         latency
``blend``           ``run_unit.py``      reset curve, curve and level changes, extreme coefficients,
                                         writes past the last entry, bypass, back-to-back words, fixed
                                         latency
``gain_curve``      ``run_unit.py``      reset values on every port, every entry written and read back,
                                         writes past the last entry ignored
``noise_est``       ``run_unit.py``      tile means, level runs after reset and configuration, NOISE_MEAN
                                         writes, short windows, stray words, the level swap
``axis_in``         ``run_control.py``   the parser with ``tile_ctrl`` and ``config_regs`` against the
                                         model's parser: every framing and packet fault, rule-3 holds,
                                         header and configuration waits, a reset in mid-window
``coef_mem``        ``run_control.py``   the forward word order, random inverse reads, rules 1 to 4, and
                                         six bad stimuli that must trip rule 1, rule 3, both parts of
                                         rule 4, the queue's three-word bound and a memory test fail bit
``axis_out``        ``run_control.py``   FIFO, trailer and ``pix_allow`` under random, long and no stalls
``dwt_fwd``         ``run_dwt_fwd.sh``   flat, full, zero, checker, ramp, random and extreme windows with
                                         random gaps, a reset in mid-window, and a saturating level on
                                         16-bit extremes
``dwt_inv``         ``run_dwt_inv.py``   model bands, full-range and saturating bands, read order, at most
                                         8 pixels after ``pix_allow`` falls, sink pauses up to 3,000
                                         cycles, a 3-cycle reset in mid-traffic
==================  ===================  ==================================================================

The benches of ``coef_mem``, ``dwt_fwd`` and ``dwt_inv`` hold the memory test idle. They tie
``test_bus`` to zero and ``test_rst_n`` to the unit's reset, and fail when a ``test_fail`` bit
rises. The bad stimulus ``test_compare`` strobes the compare of the ``coef_mem`` banks without a
test, so a fail bit must rise and trip the bench's assertion.

``scripts/measure_latency.py`` runs the stabilizer and blend benches and holds the latency that
each reports to its limit (10 and 8 cycles). The benches measure 6 cycles for the stabilizer, 4
for the blend and 8 for the inverse stabilizer, and each fails if the latency is not fixed. Built
for the 130 MHz grade, the stabilizer and blend benches measure 7 and 5 cycles, which the script
prints with the suffix ``_fast`` and requires.
With ``--logs tests/cases/latency_bad`` the script reads a stabilizer log of 11 cycles and a
blend log whose latency changes, and must fail on both.

Stream handshakes
-----------------

``make handshake`` (``tests/unit/run_stream_handshake.py``) runs the bench
``tests/unit/stream_handshake_tb.sv`` on the whole block, once at the released parameters and once
with the speed grade's define ``XDN_GRADE_FAST``, because the grade adds registers beside the
stream pins. The runner writes a four-tile case from the model into the build folder. It holds
stray beats and a dropped packet while a tile is in flight, a configuration packet that waits for
the tiles to drain, and a current window cut short by the next header, so ``s_axis_tready`` falls
and rises at each place where the interface lets it.

On the east stream the sink holds ``m_axis_tready`` low before three chosen beats A, B and C until
A is offered and the block has had time to queue B and C. It then drives 0, 1, 1, 0, 0, 1 in
cycles 1 to 6, and A, B and C must leave once each, in cycles 2, 3 and 6. This is done at the
first pixel and in the middle of every tile, and at the end of every tile, where the beats cross
from the pixels into the trailer and from the trailer into the next tile. On the west stream the
block is the sink, so the source offers every beat until it is taken, at once or in the valid
pattern 0, 1, 1, 0, 0, 1. Every output beat is compared with the model's output in order, so a
beat that is repeated, skipped or lost on either stream fails the run. The three runs are:

=================  ======================================================================
run                source and sink
=================  ======================================================================
``queued``         source always valid, sink always ready between the queued patterns
``sink_pattern``   source always valid, sink in the pattern between the queued patterns
``both_patterns``  both in the pattern
=================  ======================================================================

Each run takes 70,000 to 112,000 cycles and under a second, and the build about 20 s. The
input waited with a beat offered in 6,600 to 23,600 cycles of each run, and ``s_axis_tready``
fell while a beat was offered 2 to 39 times. ``make handshake-bad`` builds the bench with two
broken copies from ``tests/cases/stream_handshake_bad/``, and each must fail. In ``axis_out.sv``
the output register is enabled by the ready of the cycle before, and the first queued pattern
fails with "output beat 1 repeats beat 0". In ``axis_in.sv`` the ready pin lags the register that
takes the beats by one cycle, and the windows slip, so the first output pixel differs from the
model's.

Top-level testbench
===================

``tb/xdn_tb.sv`` drives one case of ``tests/cases/`` into ``xdn`` and compares every output
beat with the expected file. It fails on a missing, wrong or extra beat, on an unknown
handshake output, on unknown data with ``m_axis_tvalid`` high, on ``s_axis_tready`` or
``m_axis_tvalid`` high during reset or the two edges after it, on an unknown ``mbist_done`` or
``mbist_fail``, and on a stalled run. Every run drives ``mbist_run`` low, and every run but
``memory_test`` fails when ``mbist_done`` or a fail bit is high. The
source and sink are set by ``+src`` (always or random) and ``+sink`` (always, random or long).

The bench also holds ``s_axis_tready`` to the acceptance rules of the interface where the
stimulus alone decides them. It frames the stimulus by count when it loads a case, and then
checks two things in every cycle outside reset:

* ``s_axis_tready`` is high while the next beat belongs to a current window that follows a
  reference window of exactly 6,400 beats, whether or not the source offers it.
* ``s_axis_tready`` is low in the cycle after a beat that leaves the input between packets
  (the last beat of a current window or of a dropped packet, a stray beat, a dropped beat of a
  long current window) while a tile is in flight. A tile counts as in flight from its first
  header beat until its last trailer beat is taken, which is never longer than the block counts
  it.

The run's last lines give the number of cycles checked each way.

The bench pulses ``rst_n`` briefly before the first clock edge and then applies the 3-cycle
reset. A register behind a closed clock gate with an asynchronous clear is cleared in
simulation only on a reset edge, and the early pulse gives the real reset that edge. Every
reset in a case is 3 cycles long, the specified minimum, and the next beat is offered during
reset so that it transfers in the first ready cycle.

With ``+figure`` the bench prints ``FIGURE tile_cycles``, the largest interval between two
tile headers. It ignores the first interval and any interval that contains a configuration
packet or a reset. The workload run measures 12,803 cycles against the limit of 13,200.

The runs are listed in ``tb/bench_runs.txt`` and ``design.json``:

==================================================  ================================================  =============
run                                                 covers                                            rows
==================================================  ================================================  =============
``workload``, source and sink always, ``+figure``   six tiles of a moving scene, the first without a  R10
                                                    reference, configured before the first tile
``workload``, random source and sink                the same tiles under random stalls                R8
``backpressure``, long sink stalls                  four tiles at different levels and factors, a     R3
                                                    configuration packet right after a current
                                                    window, sink off for up to 13,000 cycles
``extremes``, random sink                           flat 1000, a full-scale ramp at gain 1, all       R2, R4, R12
                                                    zero, a dark scene below the offset, saturated
                                                    flat, a tile at gain 0.5
``framing``, random source                          references of 6,399 and 6,401 beats and of 6,400  R6, C3
                                                    beats without TLAST, each before a good tile
``framing_cut``, random sink                        a current window cut by a header, a header        R6, C3
                                                    where a current window is due, stray beats
``framing_header``, random source and sink          one-beat and three-beat headers, a packet of      C3
                                                    unknown type before a header
``first_frame``                                     two tiles with NO_REF, then one with a reference
``reset``, random source                            resets in mid-window and in mid-packet, each      R5, C4
                                                    followed by a beat in the first ready cycle
``noise``                                           a saturated tile then a normal one, a NOISE_MEAN  R4, C2, C5
                                                    write and new factors between tiles
``curve_step``, random sink                         a comb and a step curve at gain 2.02, so any      D1, D7
                                                    one-step index error swaps ref and cur, then a
                                                    full-scale random window against its inverse
                                                    at an inverse noise level of 8, with a curve
                                                    that changes every second entry
``memory_test``, random sink,                       a memory test on the idle block, a tile at the    M3, M4
``+mbist=idle,stall,abort``                         first cycle allowed, a test raised in the
                                                    second output tile under a stalled sink, a tile
                                                    at the first cycle allowed, a test stopped
                                                    after 3,000 edges and then run in full
==================================================  ================================================  =============

Sign-off runs them with its bench check, whose build leaves the RTL's assertions off. The
four-state check below therefore runs every one of these runs again with assertions on, so the
ordering rules are checked in every run.

Bench of the saturation flag ECO
--------------------------------

The ECO design ``xdn_eco1`` is tested from its patched copy in ``build/xdn_eco1``, which
``make eco-copy`` writes from ``eco/saturated.patch``. The patch gives the model the SATURATED
bit and the bench four new cases, and leaves the locked bench files of ``tb/`` as they are in
the repository. Sign-off takes at most 12 runs, so each new case plays the beats of a base case
unchanged and then its own tiles, and takes that base case's place in the ECO's list with the
same options. The base cases ``extremes`` and ``noise`` hold full-scale pixels at a gain of 1.0,
so their expected status words change in the ECO and the replacement is needed for them anyway.
The other eight runs are the base runs, and the patched generator writes their cases again
unchanged (``make eco-cases``).

==================================================  ================================================  =========
ECO run                                             tiles after the base case                         flagged
==================================================  ================================================  =========
``extremes_saturated``, random sink                 a saturating first and last pixel of the          6 of 6
                                                    reference and of the current window (four
                                                    tiles, so also reference alone and current
                                                    alone), a clean tile, a NO_REF tile that
                                                    saturates only in its reference
``noise_saturated``                                 GAIN and OFFSET pairs just below and at the       8 of 12
                                                    saturating value, a cut current window whose
                                                    padding saturates, an empty tile padded at
                                                    OFFSET 2^28, a dropped full-scale beat 6,401
``backpressure_saturated``, long sink stalls        a clean tile, a tile saturating at its first      1 of 3
                                                    reference and last current pixel, a clean tile
``reset_saturated``, random source                  a reset 500 beats into a saturating current       0 of 3
                                                    window, then a tile at the first cycle allowed
==================================================  ================================================  =========

In three of these runs a saturated pixel leaves the stabilizer 1 to 5 cycles after the next tile
has opened, and that tile is clean, so the set carried with the pixel is what decides the bit.

The boundary pairs of ``noise_saturated`` follow from the stabilizer's integer steps, under which
z saturates exactly when r x SCALE >= 2^27 - 2^13:

======  ======  ===========  ============  =======
GAIN    SCALE   OFFSET       z at 65,535   flagged
======  ======  ===========  ============  =======
0x1000  0x8000  0x0FFF       8,190         no
0x1000  0x8000  0x1000       8,192         yes
0x1001  0x8000  0x0FFF       8,192         yes
0x1555  0x6000  119,273,700  8,190         no
0x1555  0x6000  119,273,701  8,192         yes
0x1000  0x7FFC  135,183      8,191         no
0x1000  0x7FFC  135,184      8,193         yes
0xFFFF  0x7FFC  0x100000     clamped t     yes
======  ======  ===========  ============  =======

Sign-off draws its mutants over the whole design and put none into the new logic, so 15
mutants of the new lines were run by hand in the simulator. 14 were caught by the beat
comparison. The one that survives takes ``stab_s6_set`` from ``stab_s4_set``, one stage early.
It changes no output as long as no tile opens in the cycle in which a pixel enters the
stabilizer, because the cycle behind a window's last pixel then still carries the pixel's set.
That premise is an assertion in the patched ``xdn.sv``, which held in all 12 four-state runs of
the ECO (``make four-state-eco``). The step from the premise to the outputs is argued, not proved.

Memory test
===========

The memory test is verified from the specification by the ``memory_test`` run of the top-level
testbench, by a second bench that injects memory faults, and by ``make memory-faults``.

Good memories
-------------

With ``+mbist=KIND,...`` the top-level testbench runs a memory test at each reset mark of its
case instead of a reset. The block comes out of a test as out of a reset, so the model's expected
output after a mark holds. An ``idle`` test starts once the segment before the mark has been sent
and checked. A ``stall`` test starts 1,024 beats into the second output tile of its segment: the
sink is held low for 100 cycles and ``mbist_run`` rises while a beat waits with
``m_axis_tvalid`` high. An ``abort`` test is stopped after 3,000 edges, and ``mbist_run`` is
raised again 4 cycles later for a full test.

Edges are counted from the edge that samples ``mbist_run`` high as edge 0. Every full test must
raise ``mbist_done`` exactly at edge 10,245, with every fail bit low, and hold it until
``mbist_run`` falls. ``s_axis_tready`` and ``m_axis_tvalid`` must be low from edge 4 until
``mbist_run`` falls. After the edge that samples ``mbist_run`` low, ``mbist_done`` must be low
from the third edge and ``s_axis_tready`` high by the eighth, and the fail bits must keep their
value. The specification gives no latency for the hold to take effect or to let go, so edges 4
and 8 are the testbench's own bounds. The next beat is offered from the cycle in which
``mbist_run`` falls, so it transfers in the first ready cycle. A test stopped early must leave
``mbist_done`` low.

The run on commit ``bd77821`` gave:

=====================================  ===========================================================
event                                  result
=====================================  ===========================================================
full test on the idle block            ``mbist_done`` at edge 10,245 (``FIGURE memory_test_cycles
                                       10245``), ``mbist_fail`` 000000, streams low from edge 3
each exit from a test                  ``s_axis_tready`` high after edge 4, first beat taken then
test under a stalled sink              raised with a beat waiting, after 5,123 output beats and
                                       26,247 input beats (643 into the third tile), ended at edge
                                       10,245 with ``mbist_fail`` 000000
stopped test, then a full test         ``mbist_done`` low while stopped, then at edge 10,245
tiles after the tests                  2 tiles checked beat for beat against the model
=====================================  ===========================================================

The run takes 83,355 cycles, 0.6 s in Verilator.

Memory models
-------------

``tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv`` and ``tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv``
model the two macros. Without a fault they behave as the kit's behavioural models: a test
multiplexer on every input, the clock included, the bit mask, write-through when a write also
reads, and a read of one port while the other writes the word at the same edge that returns the
old word. Sign-off takes them through the ``model`` entries of ``signoff/xdn.toml`` for its bench,
gate simulation and mutants, and the four-state check, the scan shift and the unit benches
compile them. ``tests/unit/memory_models_tb.sv`` drives each model and the kit's behavioural
core with the same inputs, with both clock pins and random test enables, and compares the
outputs exactly in four states. It compared 24,097 steps without a difference.

With ``+fault=KIND`` and ``+fault_at=PATH`` the model whose hierarchical name ends in ``PATH``
(for example ``u_coef_mem.u_bank2.u_macro``) carries one fault and prints a line that names it.
Each fault lies where the solid background of March C- must find it:

==========  ===========================================  ===========================================
fault       single-port 512x64, first seen               two-port 256x32, first seen
==========  ===========================================  ===========================================
stuck       bit 37 of word 301 reads 0, M2               bit 13 of word 200 reads 1, M1
transition  bit 22 of word 150 cannot rise, M2           bit 30 of word 90 cannot fall, M3
coupling    a rise of bit 5 of word 100 inverts bit 58   a rise of bit 3 of word 220 sets bit 17 of
            of word 400, M1                              word 41, M3
address     address 77 reaches word 300, M1              address 19 reaches word 230, M1
==========  ===========================================  ===========================================

Injected faults
---------------

``tb/xdn_memory_test_tb.sv`` runs one memory test. It checks that ``mbist_done`` rises at edge
10,245, that ``mbist_fail`` equals ``+expect_fail`` then and after ``mbist_run`` falls, and that
a new test stopped after 200 edges, in its first element, which reads nothing, leaves every fail
bit cleared. Sign-off runs it as an ``[[extra_bench]]`` with nine runs: each fault kind in both
memory types, which sets every fail bit once, and a run on good memories that raises
``mbist_run`` together with the release of ``rst_n``. Every register is in reset through the
first two edges after the release, so that test's edge 0 is the third edge. Each run takes under
0.1 s in Verilator.

``make memory-faults`` (``tools/memory_faults.py``) runs in the four-state simulator. It runs
the model comparison, once clean and once with a stuck bit, which must fail, then the fault
bench on good memories, then each of the four fault kinds in each of the six memories twice:
against its own fail bit, which must pass with exactly one model reporting the fault, and
against a clean result, which must fail on ``mbist_fail``. On commit ``bd77821`` all 24 faults
were caught with exactly their own fail bit, in 10 s on 4 threads.

The fifth kind, ``last_read``, is not a fault of the models. ``tests/unit/last_read_fault.sv``
is bound into both models, and with ``+last_read_fault=PATH`` it inverts the top bit of a word
just before the memory's last read of the test, which it finds by counting the test port's reads
(ten for every word in March C-). The word is the last one of the final r0 element, so the fault
is found only if the compare of the very last read reaches ``mbist_fail`` by the edge at which
``mbist_done`` rises. In a bank that read is the last operation of the whole test, and in a line
buffer it comes 256 cycles before the end. ``make memory-faults`` runs it in all six memories,
and with ``CONFIG=xdn_fast`` it passes the grade's define to every run. It took 18 s for the
30 faults, all caught with exactly their own fail bit. ``make memory-faults-bad`` replaces
``rtl/mem_test_sp.sv`` with ``tests/cases/last_read_fault_bad/mem_test_sp.sv``, whose compare
reaches the fail bit one edge later, and the last-read fault must then be missed in all four
banks. The four model faults are all still caught with that copy, because each is first seen
long before the end of the test.

The sixth kind, ``stuck_zero``, is bound in the same way from ``tests/unit/stuck_zero_fault.sv``.
With ``+stuck_zero_fault=PATH`` bit 0 of word 0 of that memory reads 0 whatever was written
(``+stuck_zero_bit`` and ``+stuck_zero_word`` move the cell). The models' own faults never make an
even bit read 0 where the test expects 1, and only such a fault reaches the even half of the
two-port memories' group compare alone. ``make memory-faults`` runs it in all six memories, and
the grade's sign-off configuration runs it in both line buffers as an ``[[extra_bench]]`` of the
memory test bench with the fault file as its second file, once in an even bit of each group of
four read bits (bits 0, 6, 8, 14, 16, 22, 24 and 30). The array is passed to the bound module
by reference, because the mutant runs simulate a flattened netlist whose macro instance names are
escaped. On commit ``8cb2149`` ``make memory-faults`` caught all 36 faults of the six kinds with
exactly their own fail bit, in 25 s at the released parameters and 24 s with ``CONFIG=xdn_fast``.

Mutants of the memory test
--------------------------

Sign-off's mutant check (``signoff run --only lock,design,bench,mutants``) ran with the
``memory_test`` run and the second bench. On commit ``d66f247``, with its first eight runs, it
caught 26 of 30 mutants over all modules and 18 of 20 in control logic. The draw left the test's
reset synchronizer bypassed (``reset_sync.sv:27`` in ``u_test_reset_sync``) as a survivor: the
test logic then leaves reset at the release of ``rst_n`` instead of two edges later, which no run
could see while ``mbist_run`` rose after the release. The ninth run of the second bench was added
for it. On commit ``bd77821``, after the comparison was registered on main, the check caught 27
of 30 and 18 of 20. The draw's mutants in the memory test's units, its synchronizers and the
memory wrappers were:

==============================================================  =========================================
mutant                                                          result
==============================================================  =========================================
``mem_test.sv:58``, ``!two_steps`` stuck at 1                   proved to change no output
``mem_test_sp.sv:26``, ``bist_memory_enable`` inverted          caught by ``memory_test``
``mem_test_tp.sv:61``, the fail bit set where it is cleared     caught by ``memory_test``
``sram_sp_512x64.sv:41``, bank 1's ``A_BIST_ADDR[0]`` stuck     caught by ``memory_test``
at 0
``reset_sync.sv:27``, the test's reset synchronizer bypassed    caught by the run that raises
                                                                ``mbist_run`` with the release
``bit_sync.sv:13``, the synchronized ``mbist_run`` stuck at 1   caught by ``first_frame``
``sram_tp_256x32.sv:39``, forward ``A_MEN`` stuck at 0          caught by ``first_frame``
==============================================================  =========================================

The draw on ``d66f247`` also held ``mem_test.sv:111`` (``state_q[0]`` inverted), which
``memory_test`` caught. The five survivors of both draws lie outside the memory test. Three are
survivors that the proofs above cover (``inv_word_buffer.sv:72``, ``axis_in.sv:423``,
``inv_level.sv:175``). The write-back queue's survivor is now named at ``coef_mem.sv:329``, and
it was not checked that it is the mutant that ``queue_level_shift`` proves at the earlier line
314. The fifth inverts bit 5 of the banks' row address (``coef_mem.sv:230``). The draw of the
whole sign-off on the release 1.1 RTL left it too, in bank 3, and ``bank_row_mask`` covers it
(section Coverage and mutants).

What is not covered
-------------------

The test reaches each array through the test side of the macro's input multiplexer, so the
functional address, data and enable paths into the macros stay untested, as the specification
states. The fault models place one fault of each kind at a fixed site in each memory type. They
show that each macro's compare reaches its own fail bit and that March C- reaches those sites,
not that every cell, address or pair of cells is covered. The checkerboard background is not
needed to find any of the injected faults. The latencies of the reset hold are held only to the
testbench's bounds of 4 and 8 edges.

Ordering assertions
===================

``coef_mem`` asserts the four ordering rules of the specification: a reference read finds the
word of the latest reference pass, an inverse read finds a word blended in its own tile, a
reference write replaces only a word that the previous tile's inverse has read, the write-back
queue never overflows, a write-back waits at most 8 cycles (an age is kept for each entry), and
an inverse read waits at most 16 cycles once allowed. A further assertion holds the write-back
queue to three words, so entry 3 is never filled. The depth of four allows a fourth word, but
no bench run has filled it, and the proof of the queue's surviving mutant rests on that. The
``coef_mem`` bench trips each of these assertions with a bad stimulus (``queue4`` holds bank 0
with reference reads for 14 cycles, so four write-backs wait without an overflow), and
``make checks-bad`` runs the bad stimuli again. Other assertions check the rule-3 input hold in ``axis_in``, the
in-flight bound in ``tile_ctrl``, the blend's result range, the divider's handshake and the
inverse engine's buffer accounting.

Interface checks
================

``tb/xdn_checks.sv`` holds assertions on the outcomes that the interface document gives where
requests meet on one resource, and ``tb/xdn_binds.sv`` binds them into the RTL. They run in the
four-state check below, in every bench run. The sign-off bench also runs on netlists, which have
none of the bound modules, so ``design.json`` does not list these files.

==============================  =================================================================
assertion                       what it holds
==============================  =================================================================
``lb_write_back_first``         no line-buffer column is read again before the write-back of its
                                previous read, in both engines and at every inverse level
``lb_write_gap``                a column is read at least 77 cycles (forward) or 69 cycles
                                (inverse level 1) after its write
``bank_reference_first``        a bank with a reference read makes no write and no inverse read
``bank_write_before_inverse``   no inverse read is granted on the bank of the write-back queue's
                                head
``bank_read_written``           every bank read finds a row that a write has reached since reset
``blend_pass_closed``           a current pass starts only after the last word of the previous
                                one has reached the blend
``blend_pass_open``             every current-pass word reaches the blend between its own pass's
                                start and its last word
``noise_swap_settled``          the divider is idle with nothing pending when the noise levels
                                swap
``config_idle``                 no configuration register is written while a tile is in flight
                                or opens
``in_held_ready_low``           ``s_axis_tready`` is low while a beat is held
``in_padding_ready_low``        ``s_axis_tready`` is low while a window is padded
``in_reference_row_ready``      ``s_axis_tready`` is high for a reference pixel only when rule 3
                                admits its row
==============================  =================================================================

The gaps of 77 and 69 cycles are the smallest that the runs show, and the workload run with the
source always valid reaches both. ``tests/cases/checks_bad/xdn_checks_bad_tb.sv`` drives each
assertion with a bad stimulus, and ``make checks-bad`` requires each of them to fail.

Coverage and mutants
====================

``make bench`` runs sign-off's coverage and mutant checks on the bench. CI runs the bench and
coverage of ``xdn`` and of the 130 MHz grade without mutants (``make bench-only``) on every
change, and leaves the mutants to ``make signoff`` and ``make signoff-fast``. In the whole sign-off of release 1.1 (commit ``fb709fe``) the runs covered 99.6% of the
RTL's lines (1,792 of 1,800) and 98.8% of its branches (637 of 645), and the design's own bench
alone 99.3% and 98.0%. In the whole sign-off on commit ``63de96f`` they covered 99.4% of the
lines (1,687 of 1,697) and 98.0% of the branches (592 of 604). The mutant check caught 27 of 30
mutants drawn over all modules (the bar is 85%) and 18 of 20 in control logic (the bar is 70%).
Earlier draws had left a stuck bit in the low half of the inverse stabilizer's INV_SCALE
product, which every case left untested because the detector gains were 1 and 2 (the
``curve_step`` case now runs at gain 2.02), and a bit of the blend's index product, which the
comb curve of ``curve_step`` was added for.

The draw of the whole sign-off on commit ``89608a2`` left eight survivors. Each was compared
with the real RTL in every output and every cycle, valid or not, over every bench run, with
both designs side by side in a copy of the testbench. Three change the outputs and are now
caught. The other five cannot change an output, and a proof in ``make proofs`` shows it for
each. The same draw on commit ``63de96f`` left those five.

The whole sign-off run on the release 1.1 RTL, whose RTL files are unchanged since commit
``84667be``, and the release run of commit ``fb709fe`` each caught 27 of 30 mutants over all modules (one more was proved equivalent and one
set aside) and 18 of 20 in control logic. Four of its five survivors are those above, with the
write-back queue's survivor named at ``coef_mem.sv:329``. The fifth is new. It inverts bit 5
of bank 3's row address, and ``bank_row_mask`` covers it.

Two survivors still rest partly on an argument rather than a proof. The write-back queue
proof and the flipped-row proof each have a premise that an assertion checks in every
four-state run, and the rest of the flipped row's step to the block is argued below.

=============================================  =========================================================
mutant                                         result
=============================================  =========================================================
``s_axis_tready`` of a dropped long window     caught in every run. The inverted value also reaches the
inverted (``axis_in.sv:299``)                  ready after the last beat of a full reference window,
                                               so the ready falls for one cycle before the current
                                               window. The bench check of the current window's ready
                                               fails.
ready lookahead for a header-type beat with    caught by ``framing_header``. The dropped packet before
TLAST stuck at 1 (``axis_in.sv:356``)          tile 0x0D05 ends on 0x2001 with TLAST while tile 0x0D04
                                               is in flight, and the ready stays high where the block
                                               must look at the next beat first.
blend index product, bit 0 of the lane-1       caught by the last tile of ``curve_step``. The bit
level copy inverted in one base-4 row          belongs to the row of magnitude bits 13 and 12, so it
(``blend.sv:148``)                             moves the index by two entries for a difference of 8,192
                                               to 12,287 in lane 1. The comb curve of period two could
                                               not show that, and the earlier cases had no unsaturated
                                               index at such a difference.
level-2 word buffer slot without reset         cannot change an output. A group is used only when it
(``inv_word_buffer.sv:72``)                    is ready, and a ready group holds only words written
                                               since reset. ``word_buffer_fill`` proves that by
                                               induction for the level-2 buffer, assuming as
                                               ``dwt_inv`` does that only a ready group is released
                                               and no word is returned into a full buffer.
``flag_ref_short`` without reset               cannot change an output. While reset is asserted the
(``axis_in.sv:423``)                           flag's next value is 0, which ``ref_short_reset``
                                               proves, and the reset synchronizer holds the block in
                                               reset for at least two clock edges. The flag is
                                               therefore 0 from the first edge in reset, and its only
                                               reader, ``tile_ctrl``, is in reset until then. Only a
                                               reset pulse in ``test_mode`` that covers no clock edge
                                               could show it, and such a pulse is shorter than the
                                               specified minimum.
level-3 right-edge flush stuck off             cannot change an output. ``level3_flush`` proves that
(``inv_level.sv:249``)                         the mutant changes level 3's pixels and column state in
                                               LL2 column 19 alone, with every handshake unchanged,
                                               and that level 3 emits LL2 in column order.
                                               ``level2_columns`` proves that LL that differs only at
                                               position 19 changes level 2's output in LL1 columns 37
                                               to 39 alone, and ``level1_columns`` that LL that
                                               differs from position 37 on changes no pixel that
                                               level 1 emits, because columns 73 to 79 are cropped.
                                               Both also prove that their level pops LL in position
                                               order, and ``fifo_order`` that each LL FIFO pops its
                                               values in push order. All three levels and both FIFOs
                                               leave reset together, so the n-th value that a level
                                               emits is the n-th that the next level pops, and the
                                               proofs join into one chain. The FIFO proof assumes
                                               that the producer pushes only on a reservation, which
                                               the FIFO's own assertions check in every four-state
                                               run.
level-1 first-step flag stuck off              cannot change an output. ``level1_first_step`` proves
(``inv_level.sv:175``)                         that level 1 with the mutant, beside its own line
                                               buffer, gives the same handshakes and the same data in
                                               every pixel it emits. The step-0 values that the
                                               mutant changes reach only window rows 0 and 1 and the
                                               even halves of the line buffer, which step 1
                                               rewrites before any read of a later step.
write-back queue level not shifted             cannot change an output while the write-back queue
(``coef_mem.sv:314``)                          holds at most three words. The mutated condition feeds
                                               entry 2 alone, which then keeps its level when entry 3
                                               moves down. ``queue_level_shift`` proves that every
                                               output and every bank port of ``coef_mem`` agree with
                                               the mutant under that premise. The premise is an
                                               assertion in ``coef_mem``, so every run of the
                                               four-state check tests it. It is not proved, because
                                               it depends on the order of the forward engine's words
                                               and on the blend's latency. The queue never held more
                                               than three words in the bench runs, in 1,000 runs of
                                               ``workload`` with a random source (5,000 reference
                                               tiles) or under 1,000 fixed stall patterns in the last
                                               input row. With four words allowed the proof fails,
                                               and a bounded search on the outputs alone found
                                               ``inv_gnt`` changed after 9 cycles of free inputs.
bank 3's row bit 5 inverted at the macro's     cannot change an output. Every functional access of
``A_ADDR`` (``coef_mem.sv:230``)               bank 3 sees the row with bit 5 flipped, so the words
                                               are stored at other rows but read back from the rows
                                               they were written to. ``bank_row_mask`` proves this
                                               for the bank on its own, and the step to the block is
                                               argued below.
=============================================  =========================================================

Flipped row of bank 3
---------------------

In the mutated netlist the inversion sits between the row multiplexer of ``coef_mem.sv:226``
to 236 and bank 3's macro, and its output drives the macro's ``A_ADDR`` and nothing else. The
reference read, the write-back and the inverse read of bank 3 all take their row from that
multiplexer, so every functional access sees the same flipped row. The enable, write, data
and bit mask are unchanged, and the mask is tied to all ones.

``bank_row_mask`` proves, by k-induction and for every sequence of inputs, that two banks
built from ``sram_sp_512x64``, one with its row XORed by a constant mask on every access,
return the same read data after every read of a row that they hold alike. A row is held alike
once a write with every mask bit set has reached it, or from the start if the two copies start
with the same word there. The mask and the probed row are free constants, so the proof covers
every mask, bit 5 among them, and every row. Both copies start with any contents and hold the
test bus idle.

The step from the bank to the block is argued, not proved:

* Every functional read of bank 3 finds a word written since the functional logic last left
  reset. Rules 1 and 2 give this, and the interface check ``bank_read_written`` asserts it for
  every bank read in every four-state run. It is not proved. The memory test holds the
  functional logic in reset while any memory is on its test port, so no test write falls
  between such a write and its read.
* The bank's read data reach ``coef_mem``'s outputs only through the reference and inverse
  selects. Reset points both at bank 0, and they point at bank 3 only after a cycle in which
  bank 3 made a functional read. Only a current-pass word of a tile with a reference is not
  bypassed, and such a word always reads its bank, while an inverse select is set only on a
  grant. Between reads the bank holds its last read word, which the proof shows equal.
* The memory test drives the macro through its own address pins, which the mutant does not
  touch. It writes every word in its first element before it reads any, so its reads and fail
  bits are the same with and without the mutant.

On commit ``f52749d`` the assertion held in all 12 four-state runs. A trial copy of the check
that marked each written row with bit 5 inverted failed in every run, which shows that the
check sees the bank reads of every run.

The argument holds for functional operation only. In scan mode the rules and the check do not
apply, and a read can find a word that the flipped row stored elsewhere.

Mutants of the 130 MHz grade
----------------------------

``signoff run signoff/xdn_fast.toml --only lock,design,bench,coverage,mutants`` runs the checks on
the RTL with the grade's define. Its configuration adds the bench ``tests/block/xdn_ready_tb.sv``
(below) and the memory test with a stuck-at-0 cell (section Memory test) to the memory test bench.
The table gives the run of ``xdn`` on the RTL of commit ``0621564`` and that of the grade on
commit ``1daa64b``, each with its own draw:

==============  ========================  ======================  ======================  =======================
configuration   lines covered             branches covered        mutants, all modules    mutants, control logic
==============  ========================  ======================  ======================  =======================
``xdn``         99.6% (1,953 of 1,961)    98.9% (713 of 721)      28 of 30                18 of 20
``xdn_fast``    99.5% (2,050 of 2,060)    98.2% (729 of 742)      29 of 30                17 of 20
==============  ========================  ======================  ======================  =======================

The bars are 90% of lines and branches, 26 of 30 and 14 of 20. The survivors of ``xdn`` are the
four of release 1.1 that the proofs above cover (``inv_word_buffer.sv:72``, ``axis_in.sv:503``,
the write-back queue's at ``coef_mem.sv:355`` and ``inv_level.sv:175``). Those of the grade are:

=============================================  =========================================================
mutant                                         result
=============================================  =========================================================
parser state compared with PARSE_IDLE          caught by ``xdn_ready_tb``. With a configuration packet
instead of PARSE_INDEX in one field of the     just ahead of a header whose second beat is a pixel,
ready's look-ahead (``axis_in.sv:203``)        the beat after that pixel found the ready high, where
                                               the grade holds it low for one cycle. The locked bench
                                               and the handshake bench let it pass.
level-2 word buffer slot without reset         cannot change an output, as released.
(``inv_word_buffer.sv:72``)                    ``word_buffer_fill`` covers it. Sign-off's own proof
                                               replaced it in one draw and not in another.
inverse line buffer's sticky compare, the      caught by the memory test with a stuck-at-0 cell at
even bits of group 3 (read bits 12 and 14)     bit 14 of the inverse line buffer. The mutant misses
read as all ones (``mem_test_tp.sv:86``)       only an even bit that reads 0 where the test expects 1,
                                               with the other bits of the word right. The models'
                                               faults in the two-port memories read 1 where 0 is
                                               expected (stuck at 1, a bit that cannot fall, a
                                               coupling that sets its victim) or flip every bit of a
                                               word (the address fault), so none of them shows it.
                                               A run with the cell at bit 0 alone let it survive, so
                                               sign-off puts the cell in an even bit of every group
                                               of both line buffers.
write-back queue entry 3 keeps its level       cannot change an output while the queue holds at most
when entry 4 moves down (``coef_mem.sv:355``)  four words, which ``coef_mem`` asserts.
                                               ``queue_level_shift_fast`` proves it.
the input queue entry behind a held beat       cannot change an output. ``input_queue_empty`` proves
never loads its data (``axis_in.sv:352``)      that the entry never fills while the source holds each
                                               beat until it is taken. It would fill only when a beat
                                               taken at the pins met a held beat whose hold the
                                               ready's look-ahead did not foresee. Coverage shows the
                                               branches of ``axis_in.sv:352`` and 480 to 482
                                               unreached.
level-1 first-step flag stuck off              cannot change an output, as released.
(``inv_level.sv:175``)                         ``level1_first_step`` covers it, since ``inv_level``
                                               takes no grade parameter.
=============================================  =========================================================

``xdn_ready_tb`` sends tiles of flat windows with the source always valid, each either alone,
after the tile before it has left, or behind a tile still in flight. It counts the cycles with
``s_axis_tready`` low before every beat and holds each of a tile's first beats to the count that
the interface gives, and a tile sent alone to its total. The second header beat comes in every
packet type, with and without TLAST, and as a pixel, and the tiles include a packet right after
a header and a configuration packet just ahead of one. Every output beat is checked against the
model's value and trailer. A last tile ends its reference window with TLAST on the first pixel
and no beat held. At the released parameters the bench passes with the interface's figures: one
cycle of low ready after a held beat (``+hold_cycles=1``) and none added after padding
(``+pad_end_cycles=0``). The grade also holds the ready low for one cycle after a held beat. After
the padding of a window cut short by TLAST with no beat held it keeps the ready low one cycle
longer than ``xdn`` (6,400 cycles against 6,399 for a one-pixel reference window), so it fails the
run without ``+pad_end_cycles=1``, and its sign-off run gives ``+hold_cycles=1 +pad_end_cycles=1``.
This is a miss against the interface document, which states that the grade keeps the acceptance
rules cycle for cycle. The grade's parser pads the last pixel in the cycle in which the ready of
``xdn`` is already high, and the check ``in_padding_ready_low`` requires the ready to be low in
every padding cycle. A trial copy of ``axis_in`` that raised the ready there broke that check in
the tile "pixel with TLAST in place of the second header beat". A short window follows only a
framing fault, so the tile interval is unchanged.

Mutant proofs
-------------

Each proof runs SymbiYosys with the SMT solver Z3 on one unit and proves its assertions by
k-induction. ``ref_short_reset``, ``word_buffer_fill``, ``input_queue_empty`` and ``fifo_order`` check a
property of the real unit.
``bank_row_mask`` runs two copies of the bank wrapper, one with its row flipped, and compares
their read data. The other five run two copies of a unit side by side and check that every
output agrees.
``queue_level_shift``, ``level3_flush`` and ``level1_first_step`` run the real unit beside its
mutant, and ``level2_columns`` and ``level1_columns`` run two real copies of a level whose LL
input may differ from a given position on. The mutation is applied as the mutant report gives
it. The scripts of ``level3_flush`` and ``level1_first_step`` tie the named register's output
to 0, and that of ``queue_level_shift`` makes the mutated copy of ``coef_mem`` from the RTL
with ``sed`` and stops unless the changed line is found exactly once. Where the copies may
differ, harness registers mark where, and the proof shows that no mark reaches a checked
output.

Memories are replaced by models of their behaviour. In ``coef_mem`` each bank returns free
data, and the mutant's banks return the same data as the real copy's, which is sound because
the proof also shows that both copies drive their banks alike. The line buffer is a register
file of its 80 columns that registers the read data and holds them until the next read, as
the kit's model does. The level-2 and level-3 column state is a register file that behaves as
``inv_column_state``, with its clock gates turned into enables. ``fifo_order`` keeps the
FIFO's clock gates and runs them with the project's model of the gate cell
(``tb/models/sg13g2_slgcp_1.sv``) on a clock that toggles at every solver step.
``bank_row_mask`` reads the bank wrapper ``sram_sp_512x64`` and its test port from the RTL. The
macro below them is a full 512 x 64 array with the fault-free behaviour of the project's model
(the test multiplexer, the bit mask, write-through and the read register), written into the
proof because the prover cannot read that model's fault selection.

==========================  ====================================================  =============================  ==========
proof                       what it shows                                         bad setup, which must fail     time
==========================  ====================================================  =============================  ==========
``ref_short_reset``         the next value of ``flag_ref_short`` is 0 while       the same check with reset      1 s
                            reset is asserted                                     released
``word_buffer_fill``        a ready level-2 group holds only words written        the assumptions removed        under 1 s
                            since reset
``input_queue_empty``       the 130 MHz grade's input queue entry never fills     allowances that may fall at    2 s
                            (see below)                                           any time
``queue_level_shift``       ``coef_mem`` and its mutant agree while the queue     four words allowed             3 s
                            holds at most three words
``queue_level_shift_fast``  the same for the 130 MHz grade, whose mutant keeps    five words allowed             4 s
                            entry 3 while the queue holds at most four words
``bank_row_mask``           a bank with its row XORed by a constant mask on       the mask applied to writes     1 s
                            every access returns the same read data after every   only
                            read of a row that both copies hold alike
``level3_flush``            level 3 and its mutant differ only in column 19,      the flush stuck at 1, which    30 s
                            and level 3 reserves and emits pixels in column       changes every odd column
                            order
``fifo_order``              both LL FIFOs pop values in push order, with their    pushes without a reservation   15 s
                            clock gates run as latches on a toggling clock
``level2_columns``          LL that differs at position 19 changes level 2's      LL that differs at every       117 s
                            output only in columns 37 to 39, and level 2 pops     position
                            LL in position order and emits in column order
``level1_columns``          LL that differs from position 37 on changes no        LL that differs at every       308 s
                            emitted pixel of level 1, and level 1 pops LL in      position
                            position order
``level1_first_step``       level 1 and its mutant emit the same pixels with      the mutant's step-0            347 s
                            the same handshakes                                   differences left unmarked
==========================  ====================================================  =============================  ==========

``input_queue_empty`` runs ``axis_in`` of the grade with a source that holds each beat until it
is taken, a count of tiles in flight that rises one cycle after ``tile_open`` as in ``tile_ctrl``
and falls at any time while a tile is in flight, and an inverse whose progress never falls
back while the parser is in a reference window (``inv_drained`` does not fall and the row count
does not drop while it is low). These are the facts of the block: the inverse finishes the tile
ahead during a reference window, which sets ``inv_drained`` as it clears the row count, and a
current pass that clears ``inv_drained`` starts only inside a current window. The proof shows
that ``queued_valid`` stays low, with three helper facts: the ready is low while a beat is held,
at most two tiles are in flight, and ``tile_open`` is high only with the parser in the index beat
or at the start of a reference window. A trial variant that also asserted ``retry_valid`` low failed at
step 5, so the environment does reach a held beat that is parsed again.

The proofs and their bad setups are in ``tests/unit/`` and ``tests/cases/proof_bad/``.
``make proofs`` runs the proofs four at a time, each on one thread, and ``make test`` includes
it. The time of ``queue_level_shift_fast`` is from a run of its own. The others are from one
such run on commit ``8ae16ae``, which took 348 s in all (an
earlier run without ``bank_row_mask`` took 258 s). ``make checks-bad`` runs every bad setup. On
the same commit each of them, run as that target runs it, ended in a failed assertion within 15 s.

Four-state check
================

``tools/four_state.py --all`` (``make four-state``) runs every run of ``tb/bench_runs.txt`` in
the four-state simulator, with the project's memory models and the RTL's assertions on. The bench
then fails on any unknown handshake output after reset, or unknown data with valid high, and
the simulator fails on any broken assertion. A copy of ``coef_mem`` with a write-back bound of
one cycle was seen to fail the ``reset`` run on rule 4, and a copy that allowed one queued word
failed the ``reset`` and ``first_frame`` runs on the queue bound. The interface checks are
bound in whenever the RTL of ``design.json`` runs. ``tests/cases/four_state_bad/xdn.sv`` is a
top whose ``m_axis_tvalid`` is undefined, and the ``reset`` and ``first_frame`` runs must fail
on it in the first cycle (``make checks-bad``). That top has none of the bound modules, so it
runs without the interface checks.

Equivalence
===========

The project's equivalence job (``make equivalence`` on the placed netlist, which CI runs, and
``make equivalence-final`` on the routed one, which ``make signoff`` runs) proves every output
and every memory input of the netlist equal to the RTL, with ``scan_en`` held at 0 and the
scan outputs left out. Registers are free in the proof, not paired one to one. The reference is
written from the RTL by the synthesis tool's own front end. On the release candidate's layout
the routed netlist was proved equivalent in 18 s.

Sign-off's ``rtl`` check reads the RTL with a front end of its own and leaves 253 of its 40,013
compare points to 64 random runs of 20,000 cycles, because their proofs do not finish. They are
the registers behind the multiplies and squares of the blend and both stabilizers.
``make compare-point-cones`` follows the data from each of them to the first output or memory
input that it reaches:

==========================================================  =========  =================================
registers                                                   count      first compare point reached
==========================================================  =========  =================================
``u_blend.blend_s4_data``, ``blend_curve_index``            84         coefficient banks' ``A_DIN``
``u_stabilizer.stab_s1_radicand``, ``stab_s5_partial``,      61         forward line buffer's ``B_DIN``
``stab_s6_z``
``u_inv_stabilizer.istab_s1_scaled_*``, ``istab_s4_*``,      108        ``m_axis_tdata``
``istab_s6_*``
==========================================================  =========  =================================

Every one of the 253 cones therefore ends at a point that the equivalence job proves, and no
cone is left without a proof. For these cones the RTL is read by the synthesis front end alone,
since sign-off's own reading of them rests on random cycles. The script fails on a register that
reaches no output or memory input (``tests/cases/cones_bad``).

Equivalence with release 1.0
----------------------------

With ``mbist_run`` low the block must behave exactly as release 1.0. ``make equivalence-frozen``,
which ``make test`` runs, proves the current RTL with ``mbist_run`` tied to 0 equal to the RTL of
commit ``b0e6715``, which it takes from git into ``build/frozen`` at each run. The proof compares:

==============================================  ===========  ===============================================
compare points                                  bits         note
==============================================  ===========  ===============================================
outputs of release 1.0                          28           ``mbist_done`` and ``mbist_fail`` exist only in
                                                             release 1.1 and are left out
input pins of the four coefficient banks        4 x 284      functional and BIST pins, clock pins included
input pins of the two line buffers              2 x 308      both ports, functional and BIST pins
==============================================  ===========  ===============================================

The macros are black boxes, so their input pins are compare points and their read data is a
free input shared by both designs. The BIST enables, addresses, data and masks are therefore
proved to hold release 1.0's tie-offs while ``mbist_run`` is low. Release 1.0 ties every BIST
clock pin to 0, and release 1.1 ties it to ``clk``. The macro takes its clock from that pin only
while its BIST enable is high, so the target changes the three ties in the frozen copy's
wrappers to ``clk`` and prints the change before the proof.

The proof starts from a reset with ``rst_n`` low for 3 cycles, the minimum length in the
specification, and holds for every cycle after it, for any input sequence and any memory read
data. It is not bounded to a depth. The memory input pins are compared in the reset cycles too.
Registers are not paired one to one, so the sequencer's registers, which only release 1.1 has,
need no partner, and from the reset they stay idle. Pulses on clocks and resets are not looked
for, and the few bits that the RTL leaves undefined (a read past the end of ``noise_factor`` in
``noise_est`` and a default in ``blend``) may take any value in release 1.0. ``scan_en`` and
``test_mode`` are free inputs of both designs. A proof that ends without an answer, or that
compares fewer points than the table gives, fails the target. ``tools/README.rst`` describes
the job.

On commit ``d98894b`` the target passed in 52 s on 4 threads, 35 s of it in the proof. ``make
checks-bad`` applies each patch of ``tests/cases/frozen_bad`` to a copy of the current RTL and
sees the proof fail:

=======================  ==================================================  =======================================
patch                    change                                              difference found
=======================  ==================================================  =======================================
``bist_enable.patch``    port B's BIST enable of the line buffers inverted   ``B_BIST_EN`` of the forward line
                                                                             buffer, in the first cycle
``hold_polarity.patch``  the hold into the functional reset synchronizer     ``s_axis_tready``, 10 cycles from
                         inverted                                            the start of the reset
=======================  ==================================================  =======================================

A difference that appears only deep into a tile gives no trace within the budget. A trial on
commit ``d5f1866`` that moved the inverse engine's last level-1 address in ``coef_mem`` from
1199 to 1198 ended without an answer after the 600 s budget, and the target failed, as it
must. That case is not kept in ``make checks-bad`` because of its run time.

Equivalence with release 1.1
----------------------------

``xdn`` is built from release 1.1's RTL, while the bench and sign-off read the current ``rtl/``,
whose units take the speed grade's parameters. ``make equivalence-release``, which ``make test``
and the RTL checks of ``make signoff`` run, proves the current RTL without a define, so at the
released parameter values, equal to the RTL of commit ``fb709fe``. The job is that of release
1.0 with nothing tied and nothing left out: ``mbist_run`` is free, and all 35 output bits and the
1,752 memory input pins are compared from a reset of 3 cycles, so the memory test is covered.
The release's RTL is taken unchanged. The target passed in 24 s on 4 threads. ``make
checks-bad`` applies ``tests/cases/release_equivalence_bad/background.patch``, which inverts the
data that the memory test writes into the even words, and the proof names the forward line
buffer's ``B_BIST_DIN[30]`` in a trace of 14 cycles. The same change passes the proof against
release 1.0, which holds the memory test off. A change of ``mbist_done``'s cycle alone, which
shows only after the 10,240 march operations, gave no answer within the 600 s budget, and that
failed the target as it must.

Layout checks
=============

==================================  ==================================================  ====================================
check                               what it holds                                       bad case
==================================  ==================================================  ====================================
``scripts/check_floorplan.py``      starting utilization, aspect ratio, macro places    ``floorplan_bad/placed.def``, a bank
(``make check-floorplan``)          and orientations, spine, channel height and         turned away from the channel and a
                                    density, halos, pin sides and layers, supply        pin on the wrong side
                                    layers, nothing on TopMetal2, scan chains and       (``make check-floorplan-bad``)
                                    scan enable
``scripts/stage_slack.py``          the worst setup slacks of the arithmetic stages of  ``stage_slack_bad/stages.tsv``, one
                                    the stabilizer and blend within 1.0 ns of each      stage 1.6 ns off the others
                                    other
``scripts/pipeline_fanout.py``      at most 24 leaf loads, through buffers and          ``fanout_bad/netlist.v``, 30 loads
                                    inverters, on any stabilizer or blend register      behind two buffers
==================================  ==================================================  ====================================

``scripts/stage_slack.tcl`` writes the endpoint slacks for ``stage_slack.py`` from a DEF, with
extracted parasitics when it is given a SPEF and with placement estimates otherwise, and logs the
clock period that it timed. The stabilizer's input register (stage 0) and blend stage 3, which
only waits for the curve entry, are not counted.

The stage-slack, pipeline fanout and compare point scripts take ``--grade released`` or ``--grade
fast``, which the Makefile passes from ``CONFIG`` (``GRADE_OPTION``). For the 130 MHz grade the
stage-slack script counts stabilizer stages 1 to 7 and all five blend stages, because the grade
reads the curve in stage 4 beside the gain rows. Both scripts fail on a stage beyond the grade's
last, and the fanout script also on a missing stage. The grade's fanout check takes the west pin
register and the bank capture registers with the pipeline registers, and the compare point
script finds the curve index in ``blend_s3_index`` instead of ``blend_s2_index``. Each grade
branch has a bad case in ``make checks-bad``: ``stage_slack_grade_bad`` spreads blend stage 3 by
1.6 ns and also fails as a released layout, ``fanout_grade_bad`` lacks blend stage 5 and gives
the pin register 30 loads, and ``cones_grade_bad`` passes at the released grade and fails at the
grade, whose stage-3 index register drives nothing.

A metal-only ECO on the spare base keeps the instance name of every spare that it uses (for
example ``spare_stab_flop5``) and gives the spare's output net the RTL name of the register or
signal that it now carries. Because the stage-slack, fanout and compare point scripts find
registers by instance name, each takes the ECO's map of used spares with ``--spare-map``, which
the Makefile passes from ``SPARE_MAP``. The map is a JSON file of format ``xdn spare map 1``
whose list ``used`` gives each used spare's ``instance``, ``master``, ``kind`` (``register`` or
``gate``), ``rtl`` and ``net``, and ``scripts/spare_map.py`` reads it for all three. A register on a spare then counts in the stage of its RTL
name, with the slack at the spare's data pin and the leaf loads of its output net, and the stage
and fanout reports list these registers by RTL name and instance. ``stage_slack.tcl`` writes every
spare flop after the pipeline registers, with the nets that it drives in a third column, ``nets``,
which the table has only where the layout holds spare flops. Without a map, a spare flop that
drives a net named as a pipeline register fails both checks, and so does a map that cannot be
read or that names a cell that is missing or is not a spare. An unused spare drives only the next
scan input and is ignored. The bad case ``spare_map_bad`` shows each failure in ``make
checks-bad``, and with its right map the stage slack counts ``stab_s7_saturated`` on
``spare_stab_flop5`` in stabilizer stage 7. On the routed layouts of ``xdn``, ``xdn_compact``,
``xdn_eco1`` and ``xdn_fast``, which hold no spares, the stage-slack and fanout scripts wrote the
same tables and reports as before, byte for byte, and so did the compare point script on the last
three.

On the grade's placed netlist of commit ``f6fad24`` the fanout check failed, with
``stab_s4_root[1]`` at 25 leaf loads, and the stage slacks, with estimated parasitics and ideal
clocks at 7.692 ns, spread over 1.130 ns. Commit ``ad684ce`` gave the stage-5 products their own
copy of the root bits. On the grade's routed layout of that RTL the checks pass:

===================================  =======================================================
check                                result
===================================  =======================================================
stage-slack spread, flow's           0.883 ns (blend stage 4 at 0.593 ns, stabilizer stage 4
extracted parasitics                 at 1.476 ns)
pipeline fanout                      at most 20 leaf loads, 2,217 register outputs
compare point cones                  225 undecided registers, each reaching an output or a
                                     memory input, and 16 bits of ``blend_s2_scaled`` that
                                     synthesis removed
===================================  =======================================================

Sign-off's compare points of the grade list registers that synthesis removed as "only in the
RTL". The compare point script lists them and does not follow them, and it still fails on any
other line that it cannot read.

On the first placement (``runs/2026-12-25-first-placement.rst``) the floorplan and scan check
passed, the fanout check found at most 21 leaf loads, and the placed netlist was proved equal
to the RTL. No stage-slack spread has been recorded yet.

Routed checks
=============

``make check-final`` runs these on the routed layout: the floorplan check on the final DEF,
``scripts/check_topmetal2.py`` on the GDS (bad case ``topmetal2_bad``), the pipeline fanout on
the final netlist, the scan shift through all eight chains in the simulator
(``tools/scan_shift.py``, bad case ``scan_bad``), the stage-slack spread with sign-off's
slow-corner parasitics, and the clock report of ``scripts/clock_report.py``. The stage-slack
script times the routed layout with the built clock tree propagated, so the skew between
stages counts in each stage's slack. ``make signoff`` runs them after the whole sign-off, with the four-state check
and the latency script.

Release comparison
==================

Each released layout must build exactly as its release did: ``xdn`` as release 1.1 (commit
``fb709fe``), ``xdn_compact`` as release 1.2 (``50847d6``), ``xdn_eco1`` as release 1.3
(``4eb80a6``) and ``xdn_fast`` as release 1.4 (``51e625b``). ``make release-compare`` first brings
the four current builds up to date from the
committed files, so a layout left from older sources is never compared. It then extracts each
release commit into ``build/release/CONFIG/source``, builds that configuration there with the
release's own ``make gds`` into the empty folder ``build/release/CONFIG/build`` on
``RELEASE_THREADS`` threads (``THREADS`` unless given), and runs ``scripts/release_compare.py``
against the current build. With ``-j5`` the four release builds run beside the current ones. Each
comparison passes when:

* the two final DEFs are equal byte for byte,
* the XOR of the two GDS files, flattened from the top cell in KLayout's deep mode, holds no
  shape on any layer, and every cell holds the same labels, and
* for ``xdn``, the release build's DEF has the SHA-256 of the run record of release 1.2, so that a
  tool change that moves both builds alike is caught.

The report ``build/release/CONFIG/compare.rpt`` gives the size and SHA-256 of each DEF, the first
line that differs, and the shape and label counts of each layer. A missing file or a GDS that
KLayout cannot read fails it. The bad case ``release_compare_bad`` moves one cell in a small DEF
and layout and renames a pin label, and ``make checks-bad`` also gives the script an unreadable
GDS, a missing DEF and a recorded sum that the release build does not have.

On commit ``c75f3f6`` the DEFs were equal and the XOR was clean on all 34 layers
(``runs/2026-12-25-release-compare.rst``).

Timing groups
=============

``make path-groups`` times the final DEF in the router's session at the slow and at the fast
corner, each time with sign-off's extracted parasitics of that corner from ``SIGNOFF_DIR``, and
writes the worst setup and hold path of each group to ``path_groups.rpt`` in the report folder.
It times modes ``func`` and ``shift`` and the capture case of scan (``constraints/capture.sdc``),
which sign-off does not time. Capture holds ``test_mode`` high and ``scan_en`` low at the
functional period and port budgets, and bounds ``rst_n`` as mode ``shift`` does. Register and memory pins are sorted by the checks of their Liberty cells,
so a pin with a recovery check counts as a reset pin and a pin with a setup check as a data pin.

=========  ===================================  ==========================================
group      start points                         end points
=========  ===================================  ==========================================
in2reg     input ports but the clock            register data and scan pins
reg2reg    register clock pins                  register data and scan pins
reg2mem    register clock pins                  memory pins with a setup check
mem2reg    memory clock pins                    register data and scan pins
reg2out    register clock pins                  output ports
reset      any                                  register reset pins (recovery and removal)
=========  ===================================  ==========================================

A group whose pins exist but share no timed path is written as ``no path``. Shift and capture
have no removal path, for example, because ``rst_n`` has no hold check and ``test_mode`` cuts the
synchronizer off. A group without start or end points fails the run, which
``tests/cases/path_groups_bad``, a layout without memories, shows in ``make checks-bad`` with the
functional and the capture constraints. Clock gate enables, the ``rst_n`` bound that ends at the
synchronizer's bypass multiplexer, and paths from inputs to outputs or memories are in no group.

The router's timer and sign-off's differ slightly. On the whole sign-off run of commit
``63de96f``, register paths agreed within 2 ps and memory read paths within 9 ps. For a path to an output, the router takes the early arrival at the
budget's reference register for setup and the late one for hold, and credits the shared part of
the tree, while sign-off does the opposite, so the reg2out slacks read 0.07 ns (fast) to
0.17 ns (slow) lower than sign-off's.

Violation classes
=================

``make signoff-classes`` reads ``report.json`` of the whole sign-off run and writes
``signoff_classes.rst`` to the report folder: a table of the status, count and worst figure of
each violation class, with the report's own notes below it, ready for a run record. A count or
figure that the report does not give is written as ``not given``. The setup classes take the
worst of setup, output setup and recovery, the hold classes that of hold, output hold and
removal, and each must agree with the run's recorded slack figure within 1 ps. Slew,
capacitance and fanout count the pins over the limit in the worst mode and corner, and give the
pin nearest its limit. The script fails on a missing section, item or figure and on a line it
cannot read, so a class is never shown as clean by default. ``tests/cases/signoff_classes_bad``
is a report without its antenna section, and ``make checks-bad`` sees the script fail on it.

Hold cells
==========

``make hold-cells`` counts the components of the final DEF named ``hold<N>``, which the timing
repair gives every cell that it inserts for hold, by cell type and by the module that holds them,
and writes ``hold_cells.rpt`` to the report folder. The repair puts each such cell in the module of
the net that it repairs, so the memory wrappers hold some of them under a hierarchy prefix
(``u_coef_mem/u_bank0/hold3``), and every prefix is counted. The count equals the sum of the
repairs' own insertion counts in the stage logs on both release layouts. The script fails on a DEF
without a COMPONENTS section, or whose section does not end or lists another number of
components than it declares. ``tests/cases/hold_cells_bad`` declares three and lists two, and
``make checks-bad`` sees the script fail on it. ``make signoff`` runs it after the path groups.

Compact derivative
==================

``make signoff-compact`` runs the whole sign-off of ``xdn_compact`` (``signoff/xdn_compact.toml``)
and every own check of ``make signoff`` on its layout in ``build/xdn_compact``. The bench, four-state
runs, memory fault runs and proofs are those of the RTL, which both configurations share. Four
checks were added for the derivative, each with a bad case in ``make checks-bad``:

==========================  ===================================  ============================================
check                       script                               bad case and the failure it shows
==========================  ===================================  ============================================
floorplan, each             ``scripts/check_floorplan.py``       ``utilization_bad``: the frozen outline of
configuration                                                    each configuration with only its macros,
                                                                 which misses 56% and 64.1% by more than half
                                                                 a point, and ``xdn``'s outline checked as
                                                                 the derivative's
vertical tracks             ``scripts/vertical_tracks.py``       ``vertical_tracks_bad``: seven nets across
                                                                 six free tracks, and a layout without four
                                                                 banks
bank read paths             ``scripts/read_paths.tcl``           ``path_groups_bad``: a layout without the
                                                                 256 bank read pins
extraction correlation      ``scripts/spef_nets.py``             ``spef_nets_bad``: a net missing from
                                                                 sign-off's extraction, and a re-routed net
                                                                 missing from the flow's
==========================  ===================================  ============================================

``make vertical-tracks`` counts, for each bank row, the vertical tracks on Metal2 and Metal4 that
are free over the row's whole height, and the signal nets with pins above and below the row. It
fails when the nets outnumber the tracks. ``make read-paths`` gives the worst setup slack at slow
on sign-off's extraction from the banks' read data to a functional register and to a memory test
compare register. ``scripts/spef_nets.py correlate`` gives the per-net ratios of sign-off's
capacitance and resistance to the flow's on one layout, which the derivative's routed repair uses to
scale the nets that it routes again.

Metal-only ECO of the 130 MHz grade
===================================

``make signoff-fast`` runs the whole sign-off of ``xdn_fast_spares`` and then of ``xdn_fast_eco1``,
each with every own check of the grade. For the ECO it also runs the ECO's bench and four-state
runs, the proof against the base with its failing case, and the spare map's failing case on the
ECO's layout.

Plan and mapping
----------------

The planner compares the synthesized patched copy with the base netlist, with the unused spares
left out. Each changed register's next state becomes its released next state ORed with a select
of 3 copied gates. Two options of ``scripts/eco_plan.py`` bring each such patch down to 5 gates.
``--qualifier-pairs`` lets the planner qualify a select with the AND of two released nets where no
single net matches. With it, a qualifier must match on at least 64 patterns (``PAIR_CARE``) instead
of 1/64 of them, because a rare select, such as a bit of the trailer word, is set on too few
patterns for that share. The planner then runs 24,576 patterns instead of 6,144, so that rare
selects are still seen often. The plan is checked on every pattern and proved afterwards.
``scripts/eco_spares.py`` then decomposes the plan's cells into the island types (``a221oi`` into
three NAND2 and a NOR2, ``nor2b`` into an inverter and a NOR2, ``a21o`` into an AND2 and an OR2).
In the development run of ``xdn_fast_eco1``:

=================================  ===========================================================
figure                             value
=================================  ===========================================================
new registers                      10: ``stab_s1_set`` to ``stab_s7_set``,
                                   ``stab_s7_saturated``, ``tile_saturated[0]`` and ``[1]``
changed registers                  2: ``u_axis_out/m_axis_tdata[8]``,
                                   ``u_axis_out/spare_data[8]``
plan gates                         14
patch of a changed register        5 gates, against 72 and 70 for a copy of the revised cones
spares used                        29
base pins rewired                  2, the D pins of the changed registers
nets routed again                  54, with 5,460 um of bounding-box wire
pins tied in the proof             20
=================================  ===========================================================

Proofs
------

Sign-off's equivalence check proves the ECO's final netlist equal to the synthesized netlist of the
patched copy, with ``scan_en`` and ``test_mode`` at 0.

``make CONFIG=xdn_fast_eco1 equivalence-eco`` proves the ECO's final netlist equal to the base
netlist of ``xdn_fast_spares`` from a reset of 3 cycles, with the new function held off. The planner
ties low every input of a new cell that reads a base net, the reset pins of the new registers
among them, and checks by simulation that the tied netlist gives the base. It leaves free every
input whose tie changes the base logic. These are the inputs that bring the released next state of
each changed register into its patch, since tying one would clear bit 8 of a pixel that sets it in
the base. ``scripts/eco_spares.py`` maps each tied pin of the plan onto the spare pin that carries
it after the decomposition, and the proof reads that list from ``edits.json``.

``make equivalence-eco-bad``, part of ``make checks-bad``, shows the proof failing on a wrong tie
in a small layout (``tests/cases/eco_equivalence_spares_bad``), whose spare flop and OR gate carry
a new register into a base register's next state. The plan's ties pass there, and
``scripts/eco_spares.py wrong-tie`` also ties the OR gate's input that brings the released next
state, on which the proof must report a difference. On the grade's whole netlist the same wrong
tie ended without an answer after 531 s in the development run, because the first difference at
``m_axis_tdata[8]`` lies thousands of cycles after reset. ``make CONFIG=xdn_fast_eco1
equivalence-final-bad`` cuts the final netlist at its rewired pins, by tying the new input of each
patch's last spare low, and the project's proof of the final netlist against the patched RTL must
not pass on it. The checker finds no relation between the registers there and gives no answer,
which the target takes as the failure; it finds no trace either.

In the release 1.5 run the proof against the base passed with the plan's 20 ties, comparing 27
output bits and 1,752 memory input pins from a reset of 3 cycles, and both failing cases failed
(``runs/2026-12-26-release-1.5.rst``).

Spare map on the ECO's layout
-----------------------------

``make CONFIG=xdn_fast_eco1 spare-map-bad`` runs the stage-slack and fanout checks of the ECO's
final layout again without the map of used spares (section Layout checks), and each must fail on a
spare flop that carries a pipeline register. The floorplan check's spare items, the islands' mix
and the reach, have no bad case in ``make checks-bad``.

Route and frozen layout
-----------------------

``scripts/held_routes.py special`` turns every unchanged net of the patched DEF into a special net
that holds its exact shapes, so the router keeps them and its spacing to them.
``flow/eco_metal_route.tcl`` checks that it read every held shape as written, routes the changed
nets on Metal2 and Metal3, mends antenna faults with jumpers alone, and fails on any violation,
antenna fault or added cell. ``held_routes.py splice`` takes only the changed nets' wiring into the
patched DEF, and ``flow/spare_eco_check.tcl`` judges the result on sign-off's own extraction at
both corners, where it must find no setup, hold, limit or antenna violation.

``signoff/xdn_fast_eco1.toml`` starts its ``[frozen]`` table from the base's final DEF and keeps
ports, pins, pin order, outline, placement, base layers, clock tree and the masks Metal4, Via4,
Metal5, TopVia1 and TopMetal1. Its goals allow no cell added, removed, moved or resized, and at most
70 nets rerouted, because sign-off counts each of the 10 renamed flop outputs under both names.

Holding those masks took three attempts on the development runs of ``xdn_fast_eco1``:

=========  ==========================================================  ============================
attempt    route                                                       frozen masks
=========  ==========================================================  ============================
1          every changed net routed anew on Metal2 and Metal3          Metal4 changed on 7 nets,
                                                                       Via4 and Metal5 on 3
2          a changed net that the base had keeps its wiring, trimmed   the same 7 nets routed anew,
           of the branches to pins that it lost, and gains only new    since the router routes a
           paths                                                       net with wire above its top
                                                                       layer again
3          as 2, and each net with wire above Metal3 is held whole,    equal, frozen 12 of 12
           its new pins joined by a tap net to a block pin on a copy
           of its nearest Metal2 or Metal3 wire
=========  ==========================================================  ============================

In attempt 3 seven nets were tapped: ``_1617_``, ``u_axis_out/_0069_``, ``_0112_``, ``_0115_``,
``_0458_``, ``u_stabilizer/stab_s1_set`` and ``u_tile_ctrl/frame_set``. The router reports each tap's
overlap with its own held net as a short, 8 in all, and ``flow/eco_metal_route.tcl`` leaves those
out of its count, because the tap and the net are one net after the splice. Every other violation
counts. ``held_routes.py splice`` then writes each tapped net's base wiring byte for byte with the
tap's paths after it, and fails if a held shape changed, a tap misses its block pin or a tap name
is left in the output. ``scripts/mask_diff.py def`` compares the patched and spliced DEFs with the
held masks equal, and ``flow/eco_route_check.tcl`` checks the rules within 2 um of every changed net
and the antenna rules of the spliced layout. ``make tap-net-bad`` shows the tap's failures on a
small layout in ``tests/cases/tap_net_bad``.

A kept net that the router splits where a new branch joins it keeps its kept wire, and the router's
pieces of it are dropped. With both in the net, the extraction found ``u_stabilizer/stab_s2_set``
and ``u_tile_ctrl/_006_`` open.

``make metal-route-bad``, part of ``make checks-bad``, shows these scripts failing on a small
layout in ``tests/cases/metal_route_bad`` in about 2 s:

==============================  ==================================================  ==========================
script                          bad input                                           failure
==============================  ==================================================  ==========================
``held_routes.py special``      a net with a STYLE, and a changed net that the      cannot draw the net, net
                                DEF lacks                                           missing
``eco_metal_route.tcl``         a held wire that breaks Min Width                   router violations, no
                                                                                    routed DEF
``held_routes.py splice``       a routed net that joins other pins                  ``net float connects
                                                                                    other pins``
``mask_diff.py def``            a moved Metal4 wire                                 held layer Metal4 differs
``mask_diff.py gds``            shapes changed on Metal4 and Metal2                 Metal4 fails, Metal2 is
                                                                                    listed
``eco_route_check.tcl``         a changed net over a held wire                      a short
``make_change.py``              a layout without the spare gates that the test      spare missing
                                change rewires
==============================  ==================================================  ==========================

The mask comparison and the route check run on that layout only. On the ECO's layout, sign-off's
frozen check compares the masks.

Bench of the ECO
----------------

``make CONFIG=xdn_fast_eco1 eco-bench`` runs sign-off's lock, design and bench checks on the
patched copy in ``build/xdn_fast_eco1``. Its design description is the grade's, with the runs
``backpressure``, ``extremes``, ``reset`` and ``noise`` replaced by the saturating runs of release
1.3 (section Bench of the saturation flag ECO). The ECO's sign-off configuration keeps the grade's
extra benches of the memory test and the input ready, read from the copy. ``make CONFIG=xdn_fast_eco1 four-state-eco`` runs the copy's 12
runs in the four-state simulator with the RTL's assertions on. The whole sign-off of
``xdn_fast_eco1`` also runs the bench on its netlists. In the release 1.5 run the bench passed 15
of 15 items, with a tile interval of 12,803 cycles and a memory test of 10,245 cycles, and the 12
four-state runs passed.
