=================
Integration notes
=================

``xdn`` is the wavelet-domain X-ray denoiser of the cardiac imaging processor, a flat IHP
SG13G2 block with one 115 MHz clock and six SRAM macros. It takes tiles from the tile DMA on
its west edge and sends denoised tiles to the write-back DMA on its east edge. These notes give
what you need to place it in the chip, feed it and configure it.

Views
=====

The block is handed over as these views:

=====================  ===========================================================
view                   contents
=====================  ===========================================================
GDS                    the routed layout with the SRAM macros merged in
LEF abstract           outline, pins, supply straps and obstructions
netlist                the routed Verilog netlist, with the scan chains stitched
Liberty                timing models at the slow corner (1.08 V, 125 C) and the fast
                       corner (1.32 V, -40 C)
SPEF                   extracted parasitics of the routed block
SDC                    one file per mode, ``func`` and ``shift``
=====================  ===========================================================

``make views`` writes them into ``build/handoff/`` from the routed layout. The outline is
frozen at 2,316.48 x 1,546.02 um. Each Liberty model is written in a session that holds only
its own corner's libraries, because with both loaded the fast model takes the slow
clock-to-output delays and hides hold misses at the chip level. The models are written from
the functional constraints without the input driving cell, which the model would otherwise
count into every arc. The models include the block's clock insertion delay, 1.92 ns at the
slow corner and 0.83 ns at the fast corner from ``clk`` to the registers, so balance the
chip's clock tree against the models and not against an ideal clock.

Supply
======

VDD and VSS come in on vertical TopMetal1 straps, 2.2 um wide, each net repeating every
75.6 um with an offset of 13.6 um (``flow/settings.tcl``). The LEF abstract gives their exact
places. The chip's horizontal TopMetal2 straps feed the block where they cross these straps.
The block draws nothing on TopMetal2, so you can run the chip's TopMetal2 over it. Sign-off
computed the block's static IR drop, 0.09% on each rail, with every TopMetal1 strap held at the
ideal supply, so the chip's grid must reach every strap. The block's static IR drop must stay
within 3% per rail. The chip's own drop adds to it, so the chip budget must allow for the
block's share.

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
       ``scan_in[7:0]``, ``scan_out[7:0]``                          period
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
   trailer.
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
flop at most. Every flop is in a chain except the two reset-synchronizer flops. The SRAM
contents are not scanned, and their built-in test ports are tied off. The chain order is set
by placement and is given by the routed netlist. Change ``rst_n`` in test mode only while the
clock is stopped. Capture uses the functional paths, which mode ``func`` times. A shift of
random bits through all eight chains of the routed netlist passes in the simulator
(``make check-scan``).
