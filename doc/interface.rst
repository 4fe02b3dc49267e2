=============
Xdn interface
=============

This page gives what you see at the ports of ``xdn``: the signals, the packets that the input
takes, the registers that configuration packets write, and the pixels and trailer that the
output sends. It is complete enough to build a testbench or a DMA model from, and to verify
the block from, because it also gives the outcome wherever requests meet on one resource inside
the block.

Ports
=====

=================  ====  =====  ======  ===============================================
port               dir   width  side    meaning
=================  ====  =====  ======  ===============================================
``clk``            in    1      south   core clock, 115 MHz, 130 MHz in ``xdn_fast``
``rst_n``          in    1      south   asynchronous reset, active low
``scan_en``        in    1      south   scan shift enable, 0 in functional mode
``test_mode``      in    1      south   bypasses the reset synchronizer, 0 in functional mode
``scan_in``        in    8      south   scan chain inputs
``scan_out``       out   8      south   scan chain outputs
``mbist_run``      in    1      south   runs the memory test while high, 0 in functional use
``mbist_done``     out   1      south   memory test ended, until ``mbist_run`` is seen low
``mbist_fail``     out   6      south   sticky fail bit of each memory (banks 0 to 3, line
                                        buffers of the forward and inverse engines)
``s_axis_tdata``   in    16     west    pixel, configuration or header word
``s_axis_tuser``   in    1      west    high on every beat of a packet
``s_axis_tlast``   in    1      west    last beat of a packet or window
``s_axis_tvalid``  in    1      west    beat valid
``s_axis_tready``  out   1      west    beat accepted, low in reset
``m_axis_tdata``   out   16     east    denoised pixel or trailer word
``m_axis_tuser``   out   1      east    high on trailer beats
``m_axis_tlast``   out   1      east    last trailer beat of a tile
``m_axis_tvalid``  out   1      east    beat valid, low in reset
``m_axis_tready``  in    1      east    beat accepted
=================  ====  =====  ======  ===============================================

Both streams follow AXI4-Stream. A beat transfers when TVALID and TREADY are both high at a
rising edge of ``clk``. Once the block raises ``m_axis_tvalid`` it holds the beat until it is
taken. The source may drop ``s_axis_tvalid`` between beats.

Input stream
============

The input carries packets (TUSER high on every beat) and windows (TUSER low). The first beat
of a packet gives its type in bits 15 to 12.

=========  =======================  ======================================================
type       first beat               rest of the packet
=========  =======================  ======================================================
0x1        0x1000 + start address   configuration: each further beat writes the register at
                                    the start address, then the next address, up to TLAST
0x2        0x2000 + NO_REF (bit 0)  tile header: the second beat is the tile index, with
                                    TLAST on it
other      any                      dropped up to TLAST, STRAY set
=========  =======================  ======================================================

A tile is its header followed by the reference window and the current window, 6,400 TUSER-low
beats each in raster order (80 rows of 80 pixels), with TLAST on the last beat of each window.
A header with NO_REF set marks a tile without a valid reference, such as the first frame. Its
reference window must still be sent. The blend then passes the current coefficients.

Configuration addresses count up from the start address and wrap at 12 bits. A write to an
address that is not listed under Registers is ignored. A packet that ends on its first beat
writes nothing. Every configuration packet, however it ends, reruns the noise divider.

Packet faults
-------------

A packet ends at TLAST, or before a TUSER-low beat, which is then taken on its own.

==============================================  ===============================================
case                                            outcome
==============================================  ===============================================
header that ends on its first beat              tile index 0, HDR_LEN
header whose second beat lacks TLAST            tile index from the second beat, HDR_LEN,
                                                further beats dropped up to TLAST
TUSER-low beat in place of the second header    tile index 0, HDR_LEN, and the beat is the first
beat                                            pixel of the reference window
TUSER-low beat after the second header beat     HDR_LEN, and the beat is the first pixel of the
                                                reference window
TUSER-low beat inside a configuration packet    the packet ends, the beat is a stray beat
packet of another type                          dropped up to TLAST, STRAY
TUSER-low beat where no window is expected      dropped as a stray beat, STRAY
==============================================  ===============================================

STRAY is latched and goes into the trailer of the next tile whose header is accepted, so it
marks the tile after the dropped beats.

Framing faults
--------------

Framing is by count. A TUSER beat that arrives while a tile still expects window beats ends the
whole tile and then starts its packet.

======================================  ====================================================
case                                    outcome
======================================  ====================================================
TLAST before beat 6,400                 window padded with its last pixel, REF_SHORT or
                                        CUR_SHORT
TUSER beat inside the reference window  reference padded with its last pixel (REF_SHORT), and
                                        the current window empty and padded with 0 (CUR_SHORT)
TUSER beat where the current window is  current window padded with its last pixel, or with 0
expected, or inside it                  when empty (CUR_SHORT)
TUSER beat right after the header       both windows empty and padded with 0 (REF_SHORT,
                                        CUR_SHORT)
beat 6,400 without TLAST                further TUSER-low beats dropped up to TLAST or to a
                                        TUSER beat (REF_LONG or CUR_LONG)
======================================  ====================================================

Note that a reference window of 6,400 beats without TLAST takes the whole current window as its
dropped tail, up to the current window's TLAST. The current window is then empty when the next
header arrives, and the trailer shows REF_LONG and CUR_SHORT with a noise mean of 0.

Acceptance
----------

``s_axis_tready`` is a register. It is low while the block is in reset, and in every cycle in
which one of these holds:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - condition
     - checked by
   * - the beat would start a header while two tiles are in flight
     - ``tile_ctrl`` assertion "tile opened while two tiles are in flight", ``axis_in`` unit
       bench, bench ``backpressure``
   * - the beat would start a configuration packet while a tile is in flight
     - ``config_idle``, ``axis_in`` unit bench, bench ``backpressure``
   * - the beat is a reference-window pixel of row r and the inverse engine has not yet read
       level-1 rows 0 to floor(r/2) - 1 of the previous tile, or all 40 rows for r = 79
       (ordering rule 3). The inverse engine reads its last level-1 rows, below the crop, after
       the tile's last output pixel, so reference rows from 76 on can still wait after the
       previous tile's trailer.
     - ``in_reference_row_ready``, ``axis_in`` assertion "reference pixel emitted before the
       inverse read its rows", ``axis_in`` unit bench
   * - the block is padding a short window, one internal pixel a cycle
     - ``in_padding_ready_low``, ``axis_in`` unit bench
   * - the block holds a beat that it has taken but not yet parsed
     - ``in_held_ready_low``, ``axis_in`` assertion "beat accepted while another beat is held"

The block holds a beat that ends something early and then parses it again: a TUSER beat inside
a window, a TUSER-low beat inside a configuration packet, a dropped packet or a header, and a
TUSER beat that ends the dropped tail of a long window. ``s_axis_tready`` is low in the cycle
after such a beat. It stays low through the padding of the windows that the beat cuts short
and at most two cycles more while it is parsed, and then as long as the packet that it starts
must wait.

Where a beat may start a packet while a tile is in flight, ``s_axis_tready`` is low for one
cycle before each beat. This is the cycle after the last beat of a current window, a stray
beat, the last beat of a dropped packet or a dropped beat of a long current window. The block
looks at the waiting beat in that cycle and raises ``s_axis_tready`` in the next cycle if the
beat's packet is allowed, or keeps it low until it is. When the last trailer beat that allows
it is taken, the waiting beat transfers at the third edge after that one. With no tile in
flight the ready stays high there. With the source always valid and the sink always ready this
happens once a tile, before the next header, so a tile takes 12,803 input cycles against the
limit of 13,200. The top-level testbench checks both sides of this rule in every run: the ready
is high throughout a current window that follows a full reference window, and low in the cycle
after a beat that leaves the input between packets while a tile is in flight.

Reset in mid-traffic
--------------------

A reset abandons every packet, window and tile that is in progress. After ``rst_n`` both DMA
engines must abandon the cut packet or tile. The input's first beat after reset must be the
first beat of a configuration packet or a tile header, because a packet's later beats carry no
mark that the parser could resynchronize on. ``s_axis_tready`` first rises after the third
rising edge of ``clk`` after release. The output sends no part of an abandoned tile.

Registers
=========

Every register is 16 bits, written only by configuration packets and never read back. The gain
curve has CURVE_ENTRIES entries, 32 in this build.

==========  ===================  ========  ==========================================
address     name                 reset     meaning
==========  ===================  ========  ==========================================
0x000       GAIN                 0x1000    detector gain a, Q4.12
0x001       OFFSET_LO            0x0600    offset c, bits 15..0 (signed Q20.12)
0x002       OFFSET_HI            0x0000    offset c, bits 31..16
0x003       SCALE                0x8000    2/a, Q2.14
0x004       INV_SCALE_LO         0x0000    floor(2^42/SCALE), bits 15..0 (a/2, Q4.28)
0x005       INV_SCALE_HI         0x0800    floor(2^42/SCALE), bits 31..16
0x006       INV_GAIN             0x8000    round(2^27/GAIN) (1/a, Q1.15)
0x007       NOISE_MIN            0x000A    floor of the noise mean, in LSB
0x008       NOISE_MEAN           0x0010    the kept noise mean, replaced by a write
0x010-019   NOISE_FACTOR[0..9]   0x0008    per-band factor of the inverse noise level
0x100-11F   CURVE[0..31]         0x0FFF    gain curve, Q0.12, bits 11..0 stored
==========  ===================  ========  ==========================================

You must compute INV_SCALE and INV_GAIN from the SCALE and GAIN that you write, as given in the
specification, section Inverse stabilizer. The reset values describe a = 1, c = 3/8, so the
block denoises unit-gain Poisson data as it comes out of reset. The curve resets to 4095 in
every entry, which passes the current coefficient almost unchanged. Writes to 0x120-0x17F are
ignored.

The curve index of a coefficient is about NOISE_FACTOR x ``|d|`` / m, with m the noise mean
floored at NOISE_MIN. With 32 entries a factor of 8 makes the curve span ``|d|`` up to 4 m. In
general a factor of CURVE_ENTRIES / k spans k m. A value written to NOISE_MEAN is kept as
written, and the divider applies the NOISE_MIN floor.

Configuration timing
--------------------

A configuration packet is taken only while no tile is in flight, so a register never changes
under a tile. The block writes each register one cycle after it takes the register's beat, and
a header can be taken in the cycle after the packet's last beat. Every register then applies to
the whole of the next tile:

===================  ==================================================================
register             takes effect
===================  ==================================================================
GAIN, OFFSET, SCALE  in the stabilizer from the next tile's first pixel. GAIN_LOW is taken
                     from GAIN when the next header has been taken.
INV_SCALE, INV_GAIN  in the inverse stabilizer for every pixel of the next tile
CURVE                in the blend from the next tile's current window. The entry is stored
                     one cycle after the register write, which can be the cycle in which
                     the next tile opens.
NOISE_FACTOR,        through the divider, which runs again after every configuration
NOISE_MIN            packet. The new levels apply from the next tile's current window.
                     NOISE_MIN also floors the mean that the next tile leaves behind.
NOISE_MEAN           replaces the kept mean one cycle after the register write. The
                     divider's run after the packet turns it into the levels of the next
                     tile.
===================  ==================================================================

The assertion ``config_idle`` checks that no register is written while a tile is in flight or
opens. The bench runs ``backpressure`` (a packet right after a current window, under long sink
stalls) and ``noise`` (new factors and a NOISE_MEAN write between tiles) compare every output
beat with the model, which applies a packet between two tiles.

Output stream
=============

For each tile the output sends the 4,096 pixels of rows 8 to 71 and columns 8 to 71 of the
window in raster order, with TUSER and TLAST low, followed by a three-beat trailer with TUSER
high and TLAST on the third beat. Tiles leave in the order their headers came in.

======  =========================================================
beat    trailer word
======  =========================================================
0       tile index from the header
1       status flags
2       noise mean of the tile's current window, floor(sum/1600),
        without the NOISE_MIN floor (at most 32,768)
======  =========================================================

======  =========  ==========================================================
bit     name       set when
======  =========  ==========================================================
0       REF_SHORT  the reference window was short and padded
1       REF_LONG   the reference window was long
2       CUR_SHORT  the current window was short and padded
3       CUR_LONG   the current window was long
4       HDR_LEN    the header did not have exactly two beats
5       GAIN_LOW   GAIN was below 0x1000 when the header was taken
6       NO_REF     the header set NO_REF
7       STRAY      beats were dropped outside any window or tile packet between
                   the previous header and this tile's header
8       SATURATED  the stabilizer saturated z for a pixel of either window, in
                   ``xdn_eco1`` and ``xdn_fast_eco1`` only (specification,
                   section Saturation flag)
15..9   reserved   0
======  =========  ==========================================================

``xdn`` as released in 1.1, ``xdn_compact`` (release 1.2) and ``xdn_fast`` (release 1.4) keep
bit 8 reserved at 0. In ``xdn_eco1``, which ships from release 1.3, and in ``xdn_fast_eco1``,
which ships from release 1.5, nothing else at the ports changes. The trailer
beats leave in the same cycles and every other bit keeps its meaning.

Speed grade
===========

The 130 MHz grade ``xdn_fast`` has the ports, packets, registers, trailer and acceptance rules of
``xdn`` as released in 1.1, so bit 8 of the status stays reserved at 0. A testbench or DMA model of
``xdn`` serves it unchanged. ``s_axis_tready`` is still a register, and the rules of section
Acceptance hold, with one difference. After a window that TLAST cut short, the grade pads the
window's last pixel one cycle later than ``xdn``, so ``s_axis_tready`` stays low for one more
cycle there (6,400 cycles instead of 6,399 after a one-pixel window). The tile interval of a
well-formed stream does not change. Every east output, ``m_axis_tvalid`` included, comes straight
from a register beside its pin, and ``m_axis_tready`` only loads that register. A beat still
leaves in the cycle in which ``m_axis_tvalid`` and ``m_axis_tready`` are both high, and the block
holds it until then. Inside the block the grade adds registers at the input pins, the memories
and in the arithmetic pipelines, so a pixel takes a few cycles longer from input to output,
while the tile interval stays at 12,803 cycles.

Shared resources
================

Requests can meet on one resource inside the block. This section gives the outcome of every
such meeting. The checks named here are the RTL's assertions, the interface checks of
``tb/xdn_checks.sv`` (bound into the RTL in the four-state runs of every bench run), the bench
runs of ``tb/bench_runs.txt`` and the unit benches in ``tests/unit/``.

Coefficient banks
-----------------

The coefficient memory has four single-port banks (bank = address bits 1 to 0). Each bank
makes one access a cycle, and its wrapper reads only in a cycle in which it does not write.
Three streams ask for the banks:

* the reference read of a current-pass word, presented in the cycle after the word leaves the
  forward engine. Words of a reference pass, and of the current pass of a NO_REF tile, read no
  bank.
* the head of the write-back queue. Every word that leaves the blend enters this queue, so it
  writes the home words of a reference pass and the blended words of a current pass, in the
  order in which they left the blend.
* the inverse engine's read, which is granted (``inv_gnt``) or refused in the cycle of the
  request. A granted read returns its data two cycles later.

Accesses to different banks all go ahead in the same cycle. On one bank in one cycle:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - requests
     - outcome
     - checked by
   * - reference read and the queue head
     - The reference read is made. The write waits in the queue, at most 8 cycles from its
       entry, and the queue never overflows.
     - ``bank_reference_first``, ``coef_mem`` rule-4 assertions on the queue's overflow and
       age, ``coef_mem`` unit bench
   * - reference read and an inverse read
     - The reference read is made. ``inv_gnt`` stays low and the inverse engine asks again.
     - ``bank_reference_first``, ``coef_mem`` rule-4 assertion on the inverse wait
   * - queue head and an inverse read
     - The write is made, and ``inv_gnt`` stays low. The head claims its bank even in a cycle
       in which a reference read keeps it from writing.
     - ``bank_write_before_inverse``
   * - an inverse read alone
     - It is granted if rule 2 allows it. An allowed read is granted within 16 cycles.
     - ``coef_mem`` rule-2 and rule-4 assertions, ``coef_mem`` unit bench

On one address, across cycles:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - requests
     - outcome
     - checked by
   * - reference read of a word and the write-back of its blended word
     - The read comes first. The blended word is written 7 cycles after the read at the
       earliest, because the write follows the blend.
     - ``coef_mem`` rule-1 assertion
   * - reference read of a word and that word's home write in the same tile's reference pass
     - The home write comes first. The reference pass has written all its words before the
       current pass's first word leaves the forward engine, after pixel 168 of the current
       window.
     - ``coef_mem`` rule-1 assertion, ``bank_read_written``
   * - inverse read of a word and the write-back of its blended word
     - The write comes first. The read is granted in the cycle after the write at the
       earliest, and it returns the blended word.
     - ``coef_mem`` rule-2 assertion, ``bank_read_written``
   * - home write of the next tile's reference pass and the previous tile's inverse read of
       that word
     - The read comes first. The input holds back reference pixels by row (rule 3), and the
       padding pixels of a short reference window are held back like real ones.
     - ``coef_mem`` rule-3 assertion, ``in_reference_row_ready``, ``axis_in`` rule-3
       assertion

The bench runs compare every output beat with the model, so a read that found the wrong word
would also show there.

Line buffers
------------

Each engine keeps its level-1 column state in a 256 x 32 two-port macro, one word a column,
read on port A and written on port B. A read returns the word in the next cycle. The forward
engine reads a column's word when a pixel of that column arrives and writes the new word 3
cycles later. The inverse engine reads a column's word in phase A of a row pair and writes it 3
cycles later, and reads it again in phase B for the rows and columns that the crop keeps.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - requests
     - outcome
     - checked by
   * - read and write of one column in one cycle
     - Never happen. The block does not depend on what the macro returns in that case.
     - ``dwt_fwd`` assertion ``a_line_buffer_ports``, ``inv_level`` assertion "column state
       read and written in one cycle"
   * - read of a column and the write-back of its previous read
     - The write comes first. No column is read again before its write-back, and the next
       read comes at least 77 cycles (forward) or 69 cycles (inverse) after the write, so the
       order holds at any input rate.
     - ``lb_write_back_first``, ``lb_write_gap``
   * - read and write of two columns in one cycle
     - Both go ahead.
     - output comparison of every bench run

The inverse engine's levels 2 and 3 keep their column state in registers with the same read
timing, and ``lb_write_back_first`` runs on them too.

Tiles and configuration
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - requests
     - outcome
     - checked by
   * - a configuration packet and a tile in flight
     - The packet waits at the input until no tile is in flight (section Configuration
       timing).
     - ``config_idle``, ``axis_in`` unit bench, bench ``backpressure``
   * - a header and two tiles in flight
     - The header waits at the input.
     - ``tile_ctrl`` assertion "tile opened while two tiles are in flight", ``axis_in`` unit
       bench, bench ``backpressure``
   * - a curve write and the blend's curve reads
     - Never meet, because the curve is written only by configuration packets.
     - ``config_idle``

Tile status
-----------

``tile_ctrl`` keeps the index, status and noise mean of each tile in one of two sets, chosen
by the tile's parity. The header and the framing write the set of the tile being framed, the
estimator writes the mean into the set of the tile whose current window started last, and the
output reads the set of the tile whose trailer it sends. A tile's set opens at its header and
is read at its trailer. With at most two tiles in flight, a set is never opened again while its
tile's trailer is pending.

In ``xdn_eco1`` and ``xdn_fast_eco1`` the stabilizer's output is one more writer. A pixel whose z saturated sets
SATURATED in the set of its own tile, which travels with the pixel through the stabilizer,
because the next tile can open while a window's last pixel is still inside it.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - requests
     - outcome
     - checked by
   * - a saturated pixel and the opening of its tile's set
     - Never meet. The set opens again only for the tile after next, once this tile's trailer
       has been sent, and every pixel of a tile has left the stabilizer before its trailer,
       which carries the noise mean of its whole current window.
     - ``tile_ctrl`` assertion "stabilizer pixel of a set that is opening", the ECO's bench
       runs with two tiles in flight under long sink stalls
   * - a saturated pixel and a flag or mean write to the same set in one cycle
     - Both go ahead, because SATURATED is a bit of its own.
     - output comparison of the ECO's bench runs
   * - saturated pixels of two tiles, one in each set
     - Each sets the bit of its own tile, so a clean tile next to a saturated one stays clean.
     - the ECO's bench runs with a saturating tile between clean tiles
   * - a reset, or the memory test's hold, while a tile has saturated
     - Both sets are cleared. The tile is abandoned and its trailer is never sent.
     - the ECO's bench run with a reset in a saturating tile

Noise levels
------------

The noise levels are double-buffered. The divider writes INV_NOISE_NEXT only, and the blend
reads INV_NOISE, which takes INV_NOISE_NEXT at the end of the cycle in which a current
window's first pixel (real or padding) stands in the stabilizer's input register. The divider
runs after reset, after every configuration packet and after every current window, and it has
finished by then. The last word of the previous current pass has also passed the blend by
then, so each tile blends with one set of levels throughout.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - requests
     - outcome
     - checked by
   * - the divider's writes and the swap
     - Never meet. The divider is idle and has no request pending at the swap.
     - ``noise_swap_settled``, ``noise_est`` assertion "division started while the divider is
       busy"
   * - the swap and the blend's reads
     - Every current-pass word reaches the blend after its own window's swap and before the
       next one.
     - ``blend_pass_closed``, ``blend_pass_open``, benches ``noise`` and ``backpressure``,
       ``noise_est`` unit bench (level swap)
