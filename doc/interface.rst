=============
Xdn interface
=============

This page gives what you see at the ports of ``xdn``: the signals, the packets that the input
takes, the registers that configuration packets write, and the pixels and trailer that the
output sends. It is complete enough to build a testbench or a DMA model from.

Ports
=====

=================  ====  =====  ======  ===============================================
port               dir   width  side    meaning
=================  ====  =====  ======  ===============================================
``clk``            in    1      south   core clock, 115 MHz
``rst_n``          in    1      south   asynchronous reset, active low
``scan_en``        in    1      south   scan shift enable, 0 in functional mode
``test_mode``      in    1      south   bypasses the reset synchronizer, 0 in functional mode
``scan_in``        in    8      south   scan chain inputs
``scan_out``       out   8      south   scan chain outputs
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

``s_axis_tready`` is a register. It is low while the block is in reset, and whenever one of
these holds:

* the beat would start a header while two tiles are in flight
* the beat would start a configuration packet while a tile is in flight
* the beat is a reference-window pixel of row r and the inverse engine has not yet read level-1
  rows 0 to floor(r/2) - 1 of the previous tile, or all 40 rows for r = 79 (ordering rule 3)
* the block is padding a short window, one internal beat a cycle.

Where a beat may start a packet while a tile is in flight (after a current window's last beat,
and while the tail of a long current window is dropped), ``s_axis_tready`` is low for one cycle
before each beat. The block looks at the waiting beat in that cycle and raises
``s_axis_tready`` in the next cycle if the beat's packet is allowed, or keeps it low until it
is. With the source always valid and the sink always ready this happens once a tile, before
the next header, so a tile takes 12,803 input cycles against the limit of 13,200.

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
15..8   reserved   0
======  =========  ==========================================================

Shared resources
================

Requests can meet on one resource inside the block. Each case has a fixed outcome.

================================  ==============================================================
resource and requests             outcome
================================  ==============================================================
a coefficient bank: reference     the reference read wins, a write-back waits in a four-entry
read, write-back, inverse read    queue (at most 8 cycles) and goes before an inverse read, and
                                  an inverse read waits (at most 16 cycles once rule 2 allows it)
a reference word and the write    the same address is never both read and written in one pass,
that replaces it                  and the read comes first because the write follows the blend
a home word: next tile's          the reference pass waits at the input (rule 3)
reference pass, previous tile's
inverse read
a blended word: write-back and    the inverse waits (rule 2)
inverse read
a line-buffer word: read and      a column's word is read and rewritten once a row, and the
write of one column               next read comes at least 78 cycles (forward) or 69 cycles
                                  (inverse) after the write, so the order is fixed
a configuration packet and a      the packet waits at the input until no tile is in flight
tile in flight
a header and two tiles in flight  the header waits at the input
the noise levels: divider and     the divider writes INV_NOISE_NEXT only, and the blend reads
blend                             INV_NOISE, which changes at a current window's first pixel
================================  ==============================================================
