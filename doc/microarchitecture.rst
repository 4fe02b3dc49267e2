==================
Microarchitecture
==================

This page describes how `xdn` is built: its units, the signals between them and the timing of
each stream. It is written for you if you change the RTL or its testbenches.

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

* One clock ``clk``. Every register has the asynchronous active-low reset ``rst_n`` from
  ``u_reset_sync`` unless it is a pure data register inside a memory array.
* A "stream" below is a set of signals qualified by a ``*_valid`` bit and has no ready unless
  one is listed. Its consumer must take one beat every cycle.
* Pipeline registers are named by unit and stage: ``stab_s3_*``, ``blend_s2_*``.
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

Exactly 6,400 pixels leave ``axis_in`` per window. ``stabilizer`` delays the stream by a
fixed number of cycles (stage 0 is the input register, the transform takes the output of the
last stage; at most 10 cycles from stage 0 to the transform) and replaces ``pix_data`` by
``z`` (13 bits).

Word stream: dwt_fwd to coef_mem
================================

``dwt_fwd`` holds the three forward levels. Level 1's column state is in its two-port macro,
levels 2 and 3 keep theirs in registers. A level's horizontal step emits one position (LL, HL,
LH, HH) for every two samples of its row. LL goes to the next level. The detail bands are
gathered four positions a word (levels 1 and 2, one word per band) or one position a word
(level 3, all four bands). A fixed-priority merge emits at most one word a cycle:

==================  =====  ==========================================================
signal              width  meaning
==================  =====  ==========================================================
``word_valid``      1      a word
``word_addr``       11     home address
``word_data``       64     four coefficients, lane i in bits 16i+15..16i
``word_level``      2      1, 2 or 3
``word_band``       4      band index of all lanes (levels 1, 2); 6 for level 3, whose
                           lane i has band 6+i
``word_pass``       1      from ``pix_pass``
``word_bypass``     1      from ``pix_bypass``
``window_done``     1      one cycle after the last word of a window, with ``word_pass``
                           of that window on ``done_pass``
==================  =====  ==========================================================

Word rate is at most 0.69 a cycle when all levels emit together. ``noise_est`` taps this
stream for HH1 words of the current pass.

Coefficient memory and blend
============================

``coef_mem`` owns the four banks and all rules of the memory.

* A word that arrives at cycle t is in register ``cm_s0``. If it is a current-pass word
  without bypass, its reference read is presented to its bank in that cycle. The bank mux and
  capture register take the data at the end of cycle t+1. The word and its reference leave
  for the blend from registers at cycle t+2 (``blend_in_*``).
* ``blend`` returns the word after a fixed latency of at most 8 cycles (``blend_out_*``).
  ``coef_mem`` puts it in a four-entry write queue that drains into its bank in any cycle the
  bank has no reference read. Words of one level leave the queue in order.
* The inverse port takes one request a cycle: ``inv_req``, ``inv_addr`` (11), ``inv_tag`` (2).
  ``inv_gnt`` is high in the same cycle when the bank is free of reference reads and queued
  writes, and rule 2 allows the read. The data return two cycles after the grant on
  ``inv_rvalid``, ``inv_rdata`` (64), ``inv_rtag``.
* Rule 2: a read of level L, word index i = addr - base(L), is allowed when the inverse's
  tile is the tile of the latest current pass and that pass has written more than i words of
  level L. ``cur_count`` counts current passes started (at ``pix_start`` with pass 1 at the
  input of the stabilizer), ``inv_count`` counts tiles whose inverse reads are complete (the
  grant of address 1199). The inverse's tile is the latest current pass when
  ``cur_count == inv_count + 1``.
* Rule 3: ``inv_drained`` is ``cur_count == inv_count``. ``inv_l1_rows`` counts level-1 rows
  (30 words each) that the inverse has read in its tile. ``axis_in`` admits a reference pixel
  of row r when ``inv_drained`` or ``inv_l1_rows >= need(r)``, need(r) = floor(r/2) for r < 79
  and 40 for r = 79. Both counts reset to 0, so the block is drained out of reset.

``blend`` has four lanes and processes one word a cycle. Its signals are

==================  =====  ==========================================================
signal              width  meaning
==================  =====  ==========================================================
``in_valid``        1      a word
``in_cur``          64     current coefficients
``in_ref``          64     reference coefficients (ignored with bypass)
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

It reads ``INV_NOISE[0..9]`` from ``noise_est`` and the curve through four read ports of
``gain_curve`` (index in one cycle, entry out the next).

Inverse engine
==============

``dwt_inv`` rebuilds level 3, then 2, then 1, each level as a column pipeline:

* a horizontal inverse turns one position (LL, HL, LH, HH) into two columns of L and H;
* a vertical inverse keeps two values a column (H of the previous row and the last even
  output row) and, per row pair n, emits row 2n-1 while it updates the state (phase A), then
  emits row 2n from the state (phase B); the last row 2N-1 comes from a final state pass.

Level 1's state is in the inverse macro, levels 2 and 3 keep theirs in registers. Level 3
reads its LL3 from memory. Levels 2 and 1 read LL from a small FIFO filled by the coarser
level, which stalls when the FIFO has no room. Detail words are fetched one group ahead.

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

``inv_stabilizer`` is a fixed pipeline. ``axis_out`` holds a 32-entry FIFO, raises
``pix_allow`` while more than 8 + the inverse stabilizer's depth entries are free, and sends
the trailer after a tile's last pixel.

Control
=======

``tile_ctrl`` counts tiles in flight (header accepted to trailer sent) and keeps two sets of
per-tile fields, selected by the tile's parity: index, flags and mean. ``axis_in`` writes
index and header flags at the header and ORs framing flags into the set of the tile it is
framing. ``noise_est`` writes the mean into the set of the tile whose current pass started
last. ``axis_out`` reads the set of the tile it is sending.

``config_regs`` holds the registers of :doc:`interface` and writes the curve entries into
``gain_curve``. ``axis_in`` gives ``cfg_we``, ``cfg_addr`` (12), ``cfg_wdata`` (16) and a
``cfg_done`` pulse after a configuration packet's last beat.

Clock gating
============

Clock gates are ``clock_gate`` instances (``sg13g2_slgcp_1``) with their test enable on
``scan_en``. The configuration registers, the gain curve, the noise estimator's divider and
result registers, and each register array of column state have their own gate, enabled by
their write enable.
