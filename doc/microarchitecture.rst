==================
Microarchitecture
==================

``xdn`` is one flat block of twelve units around a four-bank coefficient memory. This page
gives the units, the signals between them and the timing of each stream, for you if you change
the RTL or its testbenches.

Data flow
=========

.. code-block:: text

   s_axis -> axis_in -> stabilizer -> dwt_fwd --words--> coef_mem --cur+ref--> blend
                |                                          ^   |                 |
            config_regs, tile_ctrl                         |   +<--write-back----+
                                                           |
   m_axis <- axis_out <- inv_stabilizer <- dwt_inv <-------+ (inverse reads)

Conventions
===========

* One clock ``clk``. Every register, data arrays included, has the asynchronous active-low
  reset ``rst_n`` from ``u_reset_sync``.
* A "stream" below is a set of signals qualified by a ``*_valid`` bit and has no ready unless
  one is listed. Its consumer must take one beat every cycle.
* Pipeline registers are named by unit and stage: ``stab_s3_*``, ``blend_s2_*``. No flop in
  the stabilizer or blend drives more than 24 leaf loads, so configuration constants and
  selects are registered once per multiplier or lane.
* Scan ports stand in the top. ``scan_out`` is driven low in the RTL and the chains are
  stitched in the layout.

Pixel stream: axis_in to stabilizer to dwt_fwd
==============================================

``axis_in`` parses the input, frames windows, pads short ones and drops long ones. Its output
register is stabilizer stage 0 and carries at most one pixel a cycle:

==================  =====  ==========================================================
signal              width  meaning
==================  =====  ==========================================================
``pix_valid``       1      a pixel (a real or a padding beat)
``pix_data``        16     the count
``pix_start``       1      first pixel of a window
``pix_pass``        1      0 reference window, 1 current window
``pix_bypass``      1      the blend passes this window's coefficients (reference pass, or
                           current pass of a NO_REF tile)
==================  =====  ==========================================================

Exactly 6,400 pixels leave ``axis_in`` per window. ``s_axis_tready`` is registered. The next
value is worked out from the parser registers for every kind of beat, and the port bits only
pick one, so the path from the input pins stays short. A beat that cannot be parsed at once is
kept in a one-beat hold register.

In the 130 MHz grade (parameter ``INPUT_PIN_REGISTER``, set by ``XDN_GRADE_FAST``) the four
stream inputs are registered beside the west pins, and the parser takes each beat one cycle
after it crossed the port. Pixels therefore leave ``axis_in`` one cycle later, and the tile
interval is unchanged. The ready keeps the acceptance rules of the interface, so its next value
looks one beat further ahead. The state that this cycle's parse leaves is worked out first, and
the port's TVALID, TUSER, TLAST and type bits (15 to 12) then pick the answer for a beat taken in
the same cycle. These seven inputs reach a few gates in front of the ``s_axis_tready`` register,
and every other use of the port goes through the pin register.

A beat that the parser must parse again is parsed a second time in the next cycle, as in
``xdn``. When that second parse is seen in advance to take the beat, and no other beat waits, the
beat is marked by ``retry_valid`` instead of ``held_valid``, and the ready already rises for the
cycle of the second parse. The beat taken then reaches the parser one cycle later, after the
held beat is gone, so the ready is low for exactly one cycle after such a beat. A beat that must
wait longer (a packet that is not yet allowed, or the padding of the windows that it cuts short)
sets ``held_valid``, and the ready stays low while it is set.

The parser sees an allowance or the inverse's row count one cycle after the ready used it. The
queue entry would keep a beat taken at the pins while the held beat ahead of it is kept again,
but the proof ``input_queue_empty`` shows that this never happens while the source holds each
beat until it is taken, since the allowances fall only two cycles after the parser opens a tile
and the inverse's progress never falls inside a reference window. For the same reason the
parser itself holds a reference pixel whose rows the inverse has not read yet.

After the padding of a window cut short by TLAST with no beat held, the ready stays low one
cycle longer than in ``xdn``. The parser pads the last pixel in the cycle in which the ready of
``xdn`` would already be high, and the ready is kept low in every cycle in which the parser pads
(check ``in_padding_ready_low``). With the parameter at 0 the unit is that of release 1.1.

==================  =====  ==========================================================
register            width  holds
==================  =====  ==========================================================
``pin_valid``       1      a beat was taken in the last cycle
``pin_data``        16     TDATA of the last cycle
``pin_user``        1      TUSER of the last cycle
``pin_last``        1      TLAST of the last cycle
``retry_valid``     1      the beat in the hold register is parsed a second time
``queued_valid``    1      a second beat waits behind the held beat
``queued_data``     16     its TDATA
``queued_user``     1      its TUSER
``queued_last``     1      its TLAST
==================  =====  ==========================================================

``stabilizer`` replaces ``pix_data`` by ``z`` (13 bits), which ``dwt_fwd`` takes. Its parameter
``LATENCY`` comes from ``xdn_grade_pkg``: it takes 6 cycles from stage 0 to its output in
``xdn``, and 7 cycles in the 130 MHz grade ``xdn_fast``, whose arithmetic stages must each be
about a seventh shorter. The square root resolves one bit an iteration, and its iterations
grow with the remainder, so the grade moves the stage boundaries along the root rather than
cutting one stage in two. Bits are counted from the most significant, bit 14 being the last:

=====  ===================================================  ===================================================
stage  ``xdn``, 6 cycles                                    ``xdn_fast``, 7 cycles
=====  ===================================================  ===================================================
0      input register in ``axis_in``                        input register in ``axis_in``
1      x * GAIN + OFFSET, clamp at 0, shift by 4            x * GAIN, as two 8 x 16 products
2      root bits 1 to 7                                     sum with OFFSET, clamp at 0, shift by 4, root bits
                                                            1 to 3
3      root bits 8 to 10                                    root bits 4 to 8
4      root bits 11 to 13                                   root bits 9 to 11
5      root bits 1 to 10 times SCALE, in two halves         root bit 12, and the two halves of root bits 1
                                                            to 10 times SCALE, registered apart
6      root bit 14, root bits 11 to 14 times SCALE, sum,    root bits 13 and 14, and the sum of the two halves
       round and saturate to 13 bits
7                                                           root bits 11 to 14 times SCALE, sum, round and
                                                            saturate to 13 bits
=====  ===================================================  ===================================================

The grade's registers are added beside those of ``xdn``, which keep their names, and each
stage register still holds the remainder, root and radicand bits that the later stages need.
At ``LATENCY`` 6 the added registers have no loads and synthesis removes them, and at 7
``stab_s1_radicand``, ``stab_s5_partial``, ``stab_s5_scale`` and ``stab_s6_z`` have none:

==========================  =====  ==========================================================
register in ``xdn_fast``    bits   contents
==========================  =====  ==========================================================
``stab_s1_product_low``     24     x[7:0] * GAIN
``stab_s1_product_high``    24     x[15:8] * GAIN
``stab_s4_product_root``    11     copy of root bits 1 to 11 for the products of stage 5, which
                                   keeps each root bit within the fanout limit of 24
``stab_s5_partial_high``    21     root bits 1 to 5 times SCALE
``stab_s5_partial_low``     21     root bits 6 to 10 times SCALE
``stab_s6_root``            4      root bits 11 to 14
``stab_s6_partial``         26     root bits 1 to 10 times SCALE
``stab_s6_scale``           16     copy of SCALE for stage 7
``stab_s7_*``               17     ``valid``, ``start``, ``pass``, ``bypass`` and ``z``
==========================  =====  ==========================================================

Word stream: dwt_fwd to coef_mem
================================

``dwt_fwd`` holds the three forward levels. Each lifting step is split into a predict stage and
an update stage, so a level has four stages. Level 1's column state is in its two-port macro,
one 32-bit word a column (the 17-bit update term and the 15-bit predict term). Levels 2 and 3
keep theirs in two shift-register arrays (predict and update terms, 37 bits a column in all),
which need no address because the columns are visited in a fixed cycle. Level 1 has no
saturation logic, since it cannot saturate on 13-bit input.

A level's horizontal step emits one position (LL, HL, LH, HH) for every two samples of its
row. LL goes to the next level. The detail bands are gathered four positions a word (levels 1
and 2, one word per band) or one position a word (level 3, all four bands). A fixed-priority
merge, finest level first, emits at most one word a cycle:

==================  =====  ==========================================================
signal              width  meaning
==================  =====  ==========================================================
``word_valid``      1      a word
``word_addr``       11     home address
``word_data``       64     four coefficients, lane i in bits 16i+15..16i
``word_level``      2      1, 2 or 3
``word_band``       4      band index of all lanes at levels 1 and 2, and 6 at level 3,
                           where lane i has band 6+i
``word_pass``       1      from ``pix_pass``
``word_bypass``     1      from ``pix_bypass``
``window_done``     1      one cycle after the last word of a window, with ``word_pass``
                           of that window on ``done_pass``
==================  =====  ==========================================================

Counting pixels of a window from 0 at the engine's input, the first word leaves 7 cycles after
pixel 168, the last word 16 cycles after pixel 6,399, and ``window_done`` 17 cycles after it.
Word rate is at most 0.69 a cycle when all levels emit together. ``noise_est`` taps this
stream for HH1 words of the current pass.

Coefficient memory and blend
============================

``coef_mem`` owns the four banks and all rules of the memory.

* A word that arrives at cycle t is in register ``cm_s0``. If it is a current-pass word
  without bypass, its reference read is presented to its bank in that cycle. The bank mux and
  capture register take the data at the end of cycle t+1, with one select copy a lane. The
  word and its reference leave for the blend from registers at cycle t+2 (``blend_in_*``). A
  bypassed word reads no bank and carries a reference of 0.
* ``blend`` returns the word 4 cycles later in ``xdn`` and 5 in ``xdn_fast`` (``blend_out_*``). ``coef_mem`` puts it in a
  four-entry shift-register queue that drains into its bank in any cycle the bank has no
  reference read. Words leave the queue in order. A write-back waits at most 8 cycles, and an
  assertion checks the age of every entry.
* The inverse port takes one request a cycle: ``inv_req``, ``inv_addr`` (11), ``inv_tag`` (2,
  the level). ``inv_gnt`` is high in the same cycle when the bank has no reference read and
  is not the bank of the queue's head, and rule 2 allows the read. The data return two cycles
  after the grant on ``inv_rvalid``, ``inv_rdata`` (64), ``inv_rtag``. An allowed read is
  granted within 16 cycles.
* Rule 2: a read of level L, word index i = addr - base(L), is allowed when the inverse's
  tile is the tile of the latest current pass and that pass has written more than i words of
  level L. ``cur_count`` counts current passes started (at ``pix_start`` with pass 1 at the
  input of the stabilizer), ``inv_count`` counts tiles whose inverse reads are complete (the
  grant of address 1199). The inverse's tile is the latest current pass when
  ``cur_count == inv_count + 1``.
* Rule 3: ``inv_drained`` is ``cur_count == inv_count``. ``inv_l1_rows`` counts level-1 rows
  (30 words each) that the inverse has read in its tile. ``axis_in`` admits a reference pixel
  of row r, real or padding, when ``inv_drained`` or ``inv_l1_rows >= need(r)``, need(r) =
  floor(r/2) for r < 79 and 40 for r = 79. Both counts reset to 0, so the block is drained out
  of reset.

In the 130 MHz grade ``xdn_fast`` (``READ_REGISTER`` = 1) a bank's read data arrive too late to
cross the bank mux in the cycle of the read, so each bank wrapper registers its macro's
``A_DOUT`` in 64 flops (``read_capture``) beside the pins, and the bank mux works from those
flops in the next cycle. The capture flops have no reset and load every cycle. The memory test
holds the functional reset while it runs, and it compares on the macro outputs ahead of these
flops, so it neither clears them nor depends on them.

To keep the word path to the blend at three cycles, the reference read is presented to its bank
from the arriving word (``word_valid``, ``word_addr``, ``word_pass`` and ``word_bypass``, which
are flops of ``dwt_fwd``), one cycle before the word enters ``cm_s0``. The data then reach the
capture flops at the edge where the released design registers the bank mux, and the word still
leaves for the blend from ``blend_in_*`` three cycles after ``word_valid``. The bank claim of the
reference read is decoded from those word flops, so the write and inverse decisions are two gates
deeper than in the released design. The inverse port cannot gain the cycle back, because its
request is the read itself: a stage ``inv_s2`` carries the tag and select, and data return three
cycles after the grant. ``inv_fetch`` counts a level's words as outstanding from the grant until
their release, so the longer return needs no change there.

A write-back now reaches its bank ``BLEND_LATENCY`` + 4 cycles after the reference read of the
same word, where the released design has 4 + 3 = 7. At 8 to 12 cycles the head of the queue
meets a reference read of its bank more often, and the top-level testbench filled four entries
at some of those distances, though never five. The grade's queue therefore has five entries,
and the assertion that the last entry is never filled still holds. This was seen with the
write-back path delayed to match blend latencies of 4 to 8 cycles. The queue makes no other
assumption about the blend: words of a level must return in order, at most one a cycle.

=====================================  ==========  ==========
count                                  ``xdn``     ``xdn_fast``
=====================================  ==========  ==========
``word_valid`` to ``blend_in_valid``   3 cycles    3 cycles
blend, ``in_valid`` to ``out_valid``   4 cycles    5 cycles
reference read to its write-back       7 cycles    9 cycles
inverse grant to ``inv_rvalid``        2 cycles    3 cycles
write-back queue entries               4           5
=====================================  ==========  ==========

The blend's own count in the grade is ``xdn_grade_pkg::BLEND_LATENCY``. The grade adds these
registers, and drops ``cm_s0_reference_bank``, which only the released reference read uses:

===============================================  ======  =====  ===============================
register                                         bits    reset  use
===============================================  ======  =====  ===============================
``read_capture`` in ``u_bank0`` to ``u_bank3``   4 x 64  none   bank read data at the pins
``inv_s2_valid``, ``inv_s2_tag``                 3       core   inverse read, return stage
``inv_s2_select``                                16      core   bank select of the return stage
entry 4 of the ``queue_*`` arrays                78      core   fifth write-back entry
===============================================  ======  =====  ===============================

``blend`` has four lanes and processes one word a cycle. Its signals are

==================  =====  ==========================================================
signal              width  meaning
==================  =====  ==========================================================
``in_valid``        1      a word
``in_cur``          64     current coefficients
``in_ref``          64     reference coefficients (0 with bypass)
``in_band``         4      as ``word_band``
``in_bypass``       1      pass the current coefficients
``in_addr``         11     carried to the output
``in_level``        2      carried to the output
``in_pass``         1      carried to the output
``out_valid``       1
``out_data``        64
``out_addr``        11
``out_level``       2
``out_pass``        1
==================  =====  ==========================================================

The blend's parameter ``LATENCY`` comes from ``xdn_grade_pkg``: 4 cycles in ``xdn`` and 5 in
``xdn_fast``. ``gain_curve`` takes the same value as ``BLEND_LATENCY``. The grade forms the
magnitude in stage 1 from two subtractions side by side, so the index rows start without a
negation. The curve lookup, which had a stage of its own, shares stage 4 with the first gain
rows:

=====  ===================================================  ===================================================
stage  ``xdn``, 4 cycles                                    ``xdn_fast``, 5 cycles
=====  ===================================================  ===================================================
0      ``blend_in_*`` registers in ``coef_mem``             ``blend_in_*`` registers in ``coef_mem``
1      difference d and 3d, inverse noise level of the      d, and cur - ref and ref - cur with the sign of d
       band and 3 * level                                   picking the magnitude, inverse noise level of
                                                            the band
2      magnitude, magnitude times level in base-4 rows,     3 * level, the two low base-4 rows of magnitude
       curve index saturated at the last entry              times level
3      curve entry, registered in ``gain_curve`` as         the seven high rows, curve index saturated at the
       ``blend_s3_entry``                                   last entry, and 3d
4      g * d in base-4 rows, plus ref * 4096 + 2048,        curve entry straight from ``gain_curve``, its two
       shifted by 12                                        low base-4 rows of g * d plus ref * 4096 + 2048
5                                                           the four high rows of g * d, sum, shifted by 12
=====  ===================================================  ===================================================

A bypassed word enters stage 2 (stage 3 in the grade, for 3d) with its own value as the
reference and a difference of 0, so any gain returns ``cur``. Stage 1 keeps a bypass copy for
each lane to hold the fanout. The result always lies between ``ref`` and ``cur``, so no
saturation is built, and an assertion checks the range. ``blend`` reads ``INV_NOISE[0..9]`` in
stage 1 in both grades, so the swap at the start of a current pass meets no word in flight. It
reads the curve through four read ports of ``gain_curve``. In ``xdn`` the entry comes out the
cycle after the index, and in ``xdn_fast`` in the same cycle.

The grade's registers are added beside those of ``xdn``. At ``LATENCY`` 4 they have no loads,
and at 5 ``blend_s1_triple``, ``blend_s1_triple_level``, ``blend_s2_triple``,
``blend_s2_index``, ``blend_s4_data`` and ``gain_curve``'s ``blend_s3_entry`` have none. Each
register below is one per lane:

=============================  =====  ==================================================
register in ``xdn_fast``       bits   contents
=============================  =====  ==================================================
``blend_s1_magnitude``         17     abs(d)
``blend_s2_scaled``            22     sum of the two low index rows (at 64 entries)
``blend_s2_saturated``         1      those rows reach the last entry
``blend_s2_magnitude``         18     abs(d) for the high rows
``blend_s2_level``             16     level copy for the high rows
``blend_s2_triple_level``      18     3 * level
``blend_s3_index``             6      curve index (at 64 entries), read by ``gain_curve``
``blend_s4_weighted``          31     ref * 4096 + 2048 plus the two low gain rows
``blend_s4_difference``        17     d for the high gain rows
``blend_s4_triple``            19     3d for the high gain rows
``blend_s4_gain``              12     curve entry, of which the high eight bits are read
=============================  =====  ==================================================

``blend_s5_valid``, ``blend_s5_tag`` and ``blend_s5_data`` take the output in the grade.

Inverse engine
==============

``dwt_inv`` rebuilds level 3, then 2, then 1, each level as a column pipeline:

* A horizontal inverse turns one position (LL, HL, LH, HH) into two columns of L and H.
* A vertical inverse keeps two values a column (H of the previous row and the last even
  output row) and, per row pair n, emits row 2n-1 while it updates the state (phase A), then
  emits row 2n from the state (phase B). At levels 2 and 3 the last row 2N-1 comes from a
  final state pass.

Level 1 computes only what the crop keeps. It runs phase B only for output rows 8 to 70 and
only over columns 8 to 71, emits in phase A only rows 9 to 71 and columns 8 to 71, and skips
the final pass for row 79. The inverse engine then takes 5,329 cycles a tile when all its data
are there.

Level 1's state is in the inverse macro, where a column's word is written at least 69 cycles
before it is read again. Levels 2 and 3 keep their state in registers. Level 3 reads its LL3
from memory. Levels 2 and 1 read LL from FIFOs filled by the coarser level (4 entries for LL2,
6 for LL1), and a producer reserves its entry when it issues, so a push is never refused.
Detail words wait in buffers of two groups (level 1), one group (level 2) and two words
(level 3). ``inv_tag`` is the level, and each level reads in address order. Every level
restarts its counts at the grant of the last level-1 word, because only then do the memory's
counters name the next tile.

The pixel output to ``inv_stabilizer`` carries only rows and columns 8 to 71:

==================  =====  ==========================================================
signal              width  meaning
==================  =====  ==========================================================
``pix_valid``       1      a pixel
``pix_data``        16     z', signed
``pix_last``        1      last pixel of the tile
``pix_allow``       1      in: the output FIFO can take 8 more pixels
==================  =====  ==========================================================

``dwt_inv`` starts a new pixel only while ``pix_allow`` is high, and at most 8 pixels can
still come out after it falls.

Output
======

``inv_stabilizer`` is a fixed pipeline of 8 cycles:

=====  ==============================================================
stage  work
=====  ==============================================================
0      clamp z' into two local copies
1      multiply by INV_SCALE, in two halves of base-4 rows
2      ends of the root window
3      root at the window centre
4      square, in two halves
5      offset removed
6      multiply by INV_GAIN, in four quarters
7      sum, round to nearest and clamp to 16 bits
=====  ==============================================================

``axis_out`` holds a 32-entry FIFO, raises ``pix_allow`` while more than 16 entries (8 plus
the inverse stabilizer's 8) are free, and sends the trailer after a tile's last pixel.

In the 130 MHz grade (parameter ``OUTPUT_REGISTER``) ``m_axis_tready`` cannot be registered,
because a beat leaves in the cycle in which TVALID and TREADY are both high. It only loads the
output register and empties a spare entry beside the east pins. While the sink stalls, the next
pixel or trailer word moves into the spare entry, and the FIFO and the trailer advance only
while that entry is empty, so the inner logic sees its full flag instead of ``m_axis_tready``.
When the sink takes the stalled beat, the output register reloads from the spare entry. With
the sink always ready one beat leaves every cycle, as in release 1.1. The spare entry lies
after the FIFO and holds only popped beats, so the allowance above is unchanged.

==================  =====  ==========================================================
register            width  holds
==================  =====  ==========================================================
``spare_valid``     1      a beat waits behind the one on the port
``spare_data``      16     its TDATA
``spare_user``      1      its TUSER
``spare_last``      1      its TLAST
==================  =====  ==========================================================

Control
=======

``tile_ctrl`` counts tiles in flight (header accepted to trailer sent) and keeps two sets of
per-tile fields, selected by the tile's parity: index, flags and mean. ``axis_in`` writes
index and header flags at the header and ORs framing flags into the set of the tile it is
framing. A stray beat sets a pending bit that goes into the set of the next tile opened.
``noise_est`` writes the mean into the set of the tile whose current pass started last.
``axis_out`` reads the set of the tile it is sending. In ``xdn_eco1`` each set also holds the
tile's SATURATED bit (section Saturation flag).

``config_regs`` holds the registers of the interface document and writes the curve entries
into ``gain_curve``. ``axis_in`` gives ``cfg_we``, ``cfg_addr`` (12), ``cfg_wdata`` (16) and a
``cfg_done`` pulse one cycle after a configuration packet's last register write, so the
registers already hold the new values when it rises. ``cfg_done`` starts the divider in
``noise_est``, which also runs once after reset.

Saturation flag
===============

``xdn_eco1`` adds the trailer's SATURATED bit to ``xdn``. The stabilizer reports each pixel
whose z it saturated, and ``tile_ctrl`` keeps the result for the tile's trailer.

The pixel's tile set cannot be looked up when the pixel leaves the stabilizer. ``frame_set``
flips when the next tile opens, which can be a few cycles after a window's last pixel enters
stage 0, while that pixel is still in the 6-cycle stabilizer. ``tile_ctrl`` therefore
gives the set of the tile being framed on ``pixel_set``, and the stabilizer carries it with the
pixel in ``stab_s1_set`` to ``stab_s6_set``.

Stage 6 registers the saturation decision in ``stab_s6_saturated`` beside ``stab_s6_z``. The
decision is the compare of the rounded sum's top three bits that already selects 8,191, so the
arithmetic path gains one load and no logic.

``tile_ctrl`` holds one ``tile_saturated`` bit in each set. Opening a set clears its bit, and a
valid stabilizer output with ``z_saturated`` high sets the bit of ``z_set``. The assertion
"stabilizer pixel of a set that is opening" checks that the two never meet. ``out_flags``
carries the bit of ``output_set`` as bit 8.

==================  =====  ==========================================================
signal              width  meaning
==================  =====  ==========================================================
``pixel_set``       1      ``tile_ctrl`` to the stabilizer's ``in_set``, the set of the
                           tile being framed
``z_set``           1      the stabilizer's ``out_set``, the set of the pixel on ``z_*``
``z_saturated``     1      the stabilizer's ``out_saturated``, z of this pixel was
                           saturated, qualified by ``z_valid``
==================  =====  ==========================================================

The ECO adds nine flops, seven in the stabilizer and two in ``tile_ctrl``. The synthesis of its
RTL gives 12,635 registers against 12,626 for ``xdn`` (``make synth`` and ``make CONFIG=xdn_eco1
synth`` on commit ``497091e``). Neither unit is clock gated, so every new flop
must hang on an ungated leaf of the clock tree. On a gated leaf it would load only while that
gate is enabled, and its next state would no longer match the RTL. The new flops go into the
shortest scan chains first, one to a chain, so the eight chains still differ by one flop at
most. The stabilizer's new registers are named by unit and stage, so the stage-slack and
fanout checks read them with the rest of its pipeline.

Clock gating
============

Clock gates are ``clock_gate`` instances (``sg13g2_slgcp_1``) with their test enable on
``scan_en``, each enabled by the write enable of what it clocks. These have their own gate:
the configuration registers, the gain curve, the noise estimator's sums, result registers and
active levels, the divider's working registers, the forward engine's row registers of every
level, level-2/3 column-state arrays, gather lanes and level-3 word, and the inverse engine's
column-state registers, LL FIFO entries and detail-word slots. The stabilizer, blend,
coefficient memory, ``tile_ctrl`` and the stream units are not gated.

Memory test
===========

``mem_test`` is the sequencer of the memory test. It synchronizes ``mbist_run`` in ``bit_sync``
and steps through the six elements of March C-, twice, one operation a cycle, with a 9-bit
address counter and a background bit. Its states are idle, march, a three-cycle drain that lets
the last read reach its fail bit, and finished, which holds ``mbist_done`` until the
synchronized ``mbist_run`` falls. While it marches or drains, or the request is still high, its
``hold`` output keeps the functional logic in reset through ``u_reset_sync``. The sequencer and
the memory interfaces take their reset from ``u_test_reset_sync``, which ``rst_n`` alone
drives.

The sequencer registers every broadcast signal once and sends it to the six interfaces as one
``test_bus_t`` (``mem_test_pkg``):

===============  =====  ====================================================================
signal           width  meaning
===============  =====  ====================================================================
``enable``       1      the memories are on their test ports
``clear``        1      clear the fail bits at the start of a test
``write``        1      write the background or its complement
``read``         1      read the current word
``address``      9      word address, used below 256 by the line buffers
``data_even``    1      value of every even data bit
``data_odd``     1      value of every odd data bit
``check``        1      compare the read data in this cycle
``check_upper``  1      the compared address is 256 or above, where the line buffers idle
``expect_even``  1      expected value of every even read bit
``expect_odd``   1      expected value of every odd read bit
===============  =====  ====================================================================

Each memory wrapper holds its interface, ``mem_test_sp`` for a bank and ``mem_test_tp`` for a
line buffer. The interface drives the macro's test pins from the bus, with every mask bit set
and each data bit taken from one of the two background nets, so the bus fans out from two nets
per memory instead of from a word. It compares the macro's read data with the expected word
straight from the macro's outputs, registers one mismatch bit for each 16-bit group, and ORs
those into its sticky fail bit in the next cycle. A two-port interface writes on port B and
reads on port A, and ignores every operation at address 256 and above. Each memory's test clock
pin is tied to its functional clock net.

At 7.692 ns the 16-bit reduction after the macro's read delay no longer fits. In the grade
(``STICKY_COMPARE`` = 1) each interface compares every group of four read bits straight from
``A_DOUT`` and sets a sticky flop of its own (``sticky_q``) when ``check`` is high and the group
differs. ``clear`` and the test reset clear them. The interface's fail output is the OR of its
sticky flops with no register behind it, so the last read's mismatch shows one edge earlier than
in the released design, and one edge before ``mbist_done`` rises. That OR and the wire to the
``mbist_fail`` pin must fit the output budget of 7.692 - 4.3 - 0.26 = 3.13 ns after the sticky
flop's clock. The released ``mismatch_q`` and ``fail`` flops remain in the RTL and are unread in
the grade.

=================================  ======  ==========  ===================================
register                           bits    reset       use
=================================  ======  ==========  ===================================
``sticky_q`` of ``mem_test_sp``    4 x 16  test reset  four read bits of a bank each
``sticky_q`` of ``mem_test_tp``    2 x 8   test reset  four read bits of a line buffer each
=================================  ======  ==========  ===================================
