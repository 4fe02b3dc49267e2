===========================
Chilcotin-XDN specification
===========================

Chilcotin-XDN denoises cardiac X-ray cine in the wavelet domain. The block ``xdn`` takes the
detector's frame as 64 x 64 tiles. Each tile arrives as an 80 x 80 window of the previous
denoised frame (the motion-compensated reference) followed by the 80 x 80 window of the
current frame. Both windows are stabilized with a generalized Anscombe transform and taken
through a three-level reversible 5/3 wavelet transform. Every current coefficient is then
moved toward its reference coefficient by a gain read from a curve, the result is transformed
back, and the central 64 x 64 pixels leave the block with a status trailer.

The block runs on one clock, ``clk``, at 115 MHz (8.695 ns). It is hardened in IHP SG13G2
inside a frozen outline of 2,316.48 x 1,546.02 um (3.581 mm2), which gives a starting
utilization of 56% at 1.5:1 with 32 curve entries (``floorplan.rst``). Its planned size is
53,301 cells and six SRAM macros (section Size). The compact derivative ``xdn_compact`` is the
same block in a frozen outline of 2,175.36 x 1,447.74 um (3.149 mm2, at most 3.150 mm2), with a
starting utilization of 64.1%, and meets every other target of this text unchanged. From
release 1.3 the block ships as ``xdn_eco1``, which is ``xdn`` changed by an ECO on its routed
layout so that the trailer reports a saturated stabilizer (section Saturation flag). The
ports, packets and registers are given in the interface document (``interface.rst``), and the
units and their pipelines in the microarchitecture document (``microarchitecture.rst``). The
Python model in ``model/xdn_model.py`` implements this text bit for bit and is the reference
for every test. The ECO's patch (``eco/saturated.patch``) adds the saturation flag to the copy
that ``xdn_eco1`` is built and tested from. From release 1.4 a faster grade, ``xdn_fast``, runs
at 130 MHz (section Speed grade). It has the function of ``xdn``, without the saturation flag.
From release 1.5 the 130 MHz block ships as ``xdn_fast_eco1``, the grade laid out with spare cells
(``xdn_fast_spares``) and given the saturation flag by a metal-only ECO
(``eco/saturated_fast.patch``), so it has the function of ``xdn_eco1``.

Notation
========

All values are two's-complement integers. ``a >> k`` is an arithmetic shift right, which is a
division rounded toward minus infinity. ``sat16(v)`` clamps ``v`` to [-32768, 32767].
``clamp(v, lo, hi)`` clamps to [lo, hi]. Fixed-point formats are written Qm.n (m integer bits,
n fraction bits, unsigned unless stated).

Stabilizer
==========

The stabilizer maps a 16-bit count ``x`` to a 13-bit value ``z`` in units of 1/16 of the
transformed domain. The generalized Anscombe transform is z = (2/a) sqrt(a x + c), where a is
the detector gain and c = 3/8 a^2 + s^2 - a g collects the dark offset g and read noise s.
Software loads a, c and 2/a into the registers GAIN, OFFSET and SCALE.

=====  ===================================================================  ===========
step   operation                                                            width
=====  ===================================================================  ===========
1      p = x * GAIN (GAIN is Q4.12)                                         32 bits
2      t = clamp(p + OFFSET, 0, 2^32 - 1) (OFFSET is signed Q20.12)         32 bits
3      r = floor(sqrt(t >> 4)), the root in 1/16 units, truncated           14 bits
4      z = min(8191, (r * SCALE + 2^13) >> 14) (SCALE is Q2.14)             13 bits
=====  ===================================================================  ===========

Step 2 clamps a negative argument at 0, so a count at or below -OFFSET/GAIN returns as the
dark level rather than wrapping. Step 4 rounds to nearest. Truncating there would make the
recursive loop drift dark by up to one LSB a frame whenever 2/a is not a simple fraction.

Saturation
----------

Step 4 saturates z at 8,191 exactly when r * SCALE >= 2^27 - 2^13. For SCALE above 0 that is
a bound on t = clamp(x * GAIN + OFFSET, 0, 2^32 - 1) from step 2:

.. code-block:: text

   t >= 16 * R^2        R = ceil((2^27 - 2^13) / SCALE)

With the register values that the integration notes give for a gain a and offset c, this is
about a x + c >= 65,536 a^2. A gain below 1.0 therefore saturates the top of the range at any
offset of 0 or more. The block still processes such tiles but sets GAIN_LOW in the trailer of
every tile whose header is taken while GAIN is below 0x1000.

A gain of 1.0 saturates too, and GAIN_LOW does not show it. At GAIN 0x1000 and SCALE 0x8000, R
is 4,096, so z saturates when 4096 x + OFFSET >= 2^28. A count of 65,535 then saturates at any
OFFSET of one count (0x1000) or more, since it gives t = 2^28, r = 4,096 and z = 8,192. With
10 counts of read noise (c = 100.375, OFFSET 411,136) every count from 65,436 up saturates.
The count of 65,535 would give z = 8,198, and in a static scene it leaves the block as 65,436,
99 counts low. The reset OFFSET of 0.375 count keeps every count below the limit.

Saturation flag
---------------

In ``xdn_eco1`` and ``xdn_fast_eco1`` the trailer's status bit 8, SATURATED, is set for a tile when step 4 saturated
z for at least one pixel of the tile's reference or current window. Every pixel that the
stabilizer takes counts, including the apron that the crop discards, the padding of a short
window and the reference window of a NO_REF tile, so the flag can be set by a pixel that does
not leave the block. SATURATED does not depend on GAIN_LOW, and a tile taken at a gain below
1.0 carries both when one of its pixels saturates. ``xdn`` as released in 1.1 and
``xdn_compact`` (release 1.2) do not have the flag and keep status bits 15 to 8 at 0.

The two other limits of the data path are not sources of SATURATED. The forward transform's
saturation cannot act on 13-bit input (section Forward transform), so a flag on it could never
be set. The inverse stabilizer's final clamp also acts where nothing was lost (section Inverse
stabilizer), so it would mark tiles whose output is right.

Forward transform
=================

The transform has three levels. Level 1 takes the 80 x 80 stabilized window, level 2 the
40 x 40 LL1 band and level 3 the 20 x 20 LL2 band.

One-dimensional step
--------------------

For a sequence x[0 .. 2N-1] the forward step gives N low-pass values s and N high-pass
values d, with whole-sample symmetric extension at both ends:

.. code-block:: text

   d[k] = sat16(x[2k+1] - ((x[2k] + x[2k+2]) >> 1))      k = 0 .. N-1, x[2N] = x[2N-2]
   s[k] = sat16(x[2k] + ((d[k-1] + d[k] + 2) >> 2))       k = 0 .. N-1, d[-1] = d[0]

This is the JPEG 2000 reversible 5/3 lifting. Every lifting result is saturated to 16 bits
before any later step uses it. No level can saturate on 13-bit input. Every result is a linear
filter of the window plus a few LSB of rounding, and the largest is HH3. Along one axis the
positive taps of level 3's high-pass filter add up to 1.375, and so do its negative taps. HH3
is therefore at most 8,191 x (1.375^2 + 1.375^2) = 30,972 and its rounding, for a window at
8,191 wherever the filter is positive and at 0 elsewhere. The RTL leaves level 1's saturation
out and keeps that of levels 2 and 3, which never acts.

Two-dimensional level
---------------------

A level on an M x M array (M = 2N) first runs the step down every column, which gives the
low rows L[n][c] = s and high rows H[n][c] = d (n = 0 .. N-1). It then runs the step along
every row of L and of H:

======  ======================  ====================================
band    from                    meaning
======  ======================  ====================================
LL      s of a row of L         input of the next level
HL      d of a row of L         horizontal detail
LH      s of a row of H         vertical detail
HH      d of a row of H         diagonal detail
======  ======================  ====================================

The position (n, k) of a band is row n, column k. Level 3's LL3 is kept as a band.

Band index
----------

The blend and the noise registers index the ten bands as follows.

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====
0      1      2      3      4      5      6      7      8      9
HL1    LH1    HH1    HL2    LH2    HH2    LL3    HL3    LH3    HH3
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Blend
=====

Every coefficient of the current window is combined with the reference coefficient at the same
band and position. For band b:

.. code-block:: text

   d     = cur - ref                                   17 bits signed
   a     = |d|                                         17 bits
   index = min(N - 1, (a * INV_NOISE[b]) >> 12)        N = CURVE_ENTRIES = 32
   g     = CURVE[index]                                Q0.12, below 4096
   out   = ref + ((g * d + 2048) >> 12)                rounded half up

Because g is below 4096, ``out`` always lies between ``ref`` and ``cur`` and fits 16 bits, so
it needs no saturation.

INV_NOISE[b] is 4096 NOISE_FACTOR[b] / m for the noise mean m, so the index is about
NOISE_FACTOR[b] x ``|d|`` / m. The curve has 32 entries, a size set after trial synthesis at
32, 64 and 128 entries (``runs/2026-12-25-first-synthesis.rst``). With the reset factor of 8
the curve spans ``|d|`` up to 4 m, the same range that 64 entries with a factor of 16 gave in
the plan.

In the reference pass, and in the current pass of a tile whose header sets NO_REF, the blend
passes the current coefficient unchanged (out = cur).

Noise estimator
===============

During the current pass the estimator adds up ``|HH1|`` over all 1,600 HH1 coefficients of the
current window. At the end of the window it computes

.. code-block:: text

   mean = floor(sum / 1600)                   reported in the tile's trailer, at most 32,768

The trailer reports this mean without a floor. Unless either window of the tile was short
(padded), the kept mean then becomes max(NOISE_MIN, mean). Tiles with NO_REF update it too.
The divider then computes the inverse noise levels of the next tile:

.. code-block:: text

   m                 = max(NOISE_MIN, kept mean)
   INV_NOISE_NEXT[b] = min(65535, floor(NOISE_FACTOR[b] * 4096 / m))     b = 0 .. 9

A divisor of 0 (possible only with NOISE_MIN = 0) gives 65535. The division is sequential.
The levels are double-buffered: INV_NOISE takes INV_NOISE_NEXT when the first pixel of a
current window enters the block, so each tile blends with one set throughout.

The kept mean resets to the reset value of NOISE_MEAN (16), and a write to NOISE_MEAN replaces
it with the value written, even a value below NOISE_MIN. After reset and after every
configuration packet, including one cut short or without a register write, the divider runs
again on the kept mean with the factors then in force, so new factors and a new NOISE_MIN
apply from the next tile. The floor NOISE_MIN (reset 10) keeps a flat tile (a saturated or
all-dark window has HH1 = 0) from driving the next tile's levels up and switching off the
denoising there.

Inverse transform
=================

The inverse undoes the levels from 3 to 1. At each level the rows of L are rebuilt from LL and
HL, the rows of H from LH and HH, and the columns from L and H. The one-dimensional inverse
step on s[0 .. N-1] and d[0 .. N-1] is

.. code-block:: text

   x[2k]   = sat16(s[k] - ((d[k-1] + d[k] + 2) >> 2))     d[-1] = d[0]
   x[2k+1] = sat16(d[k] + ((x[2k] + x[2k+2]) >> 1))       x[2N] = x[2N-2]

Every lifting result is saturated to 16 bits before later use, as in the forward transform.
The rebuilt LL of one level feeds the next finer level. Level 1 gives the 80 x 80 stabilized
window z'. Rows 8 to 71 and columns 8 to 71 of it go to the inverse stabilizer in raster
order. The rest is discarded, and the RTL does not compute the level-1 output rows that fall
outside the crop.

Inverse stabilizer
==================

The inverse stabilizer uses INV_SCALE, which is 2^14/SCALE (a/2) in Q4.28 (32 bits, two
registers), and INV_GAIN, which is 2^12/GAIN (1/a) in Q1.15. You compute both from the values
written to SCALE and GAIN, so that the two directions use one gain:

.. code-block:: text

   INV_SCALE = floor(2^42 / SCALE)
   INV_GAIN  = round(2^27 / GAIN)

=====  =====================================================================  ===========
step   operation                                                              width
=====  =====================================================================  ===========
1      zc = clamp(z', 0, 16383)                                               14 bits
2      p = zc * INV_SCALE, h = INV_SCALE >> 1                                 46 bits
3      lo = max(0, ceil((p - h) / 2^28)), hi = ceil((p + h) / 2^28)           18 bits each
4      rf = (lo + hi) * 8, the root in 1/256 units                            22 bits
5      tq = min(2^24 - 1, (rf * rf) >> 12), t in 1/16 count units             24 bits
6      y  = tq - (OFFSET >> 8)                                                26 bits
7      x  = clamp((y * INV_GAIN + 2^18) >> 19, 0, 65535)                      16 bits
=====  =====================================================================  ===========

Step 1 clamps an undershoot beside an edge at 0, which would otherwise square to a bright
value. Steps 2 to 4 place the root at the centre of the range of truncated forward roots
that step 4 of the stabilizer rounds to zc. The forward root is truncated, so its mean lies
half a root LSB above the truncated value, and the centre adds that half back. Without it a
static scene loses about one root LSB a frame through the recursive loop. With the centre
taken at 28 fraction bits, the inverse of any z above 0 that the stabilizer can produce
returns a count that the stabilizer maps to the same z, so the loop has a fixed point at that
level. INV_SCALE is rounded down because rounding it to nearest moved the lower end of the
range up by one at an exact tie (at a = 1.854, z = 4418 returned as 4419). z = 0 is the
exception: it stands for every count at or below the dark level, and its inverse returns the
centre of that range, a few counts above the dark level. Step 7 rounds to nearest.

The clamp of step 7 acts on the rounding of the round trip and on noise near the dark level,
where no range was lost. At GAIN 0x2052 (a = 2.02), SCALE 16,222 and OFFSET 6,267, every count
from 65,524 to 65,535 gives z = 5,763, which returns as 65,536 before the clamp, so a static
patch at 65,535 comes back unchanged through it. At a gain of 1 with c = 25.375, a count of 0
gives z = 160, and a blended z' of 158 returns as -1 before the clamp.

INV_SCALE has 28 fraction bits because a/2 with 12 fraction bits (Q4.12) moved the root by up
to one LSB for z up to 8,191, and the drift test then failed at gain 2.02 by up to 69 counts.

Because the stabilizer quantizes and the inverse returns the centre of the quantization step,
a flat scene need not come back at its exact level. For example a noise-free flat 1000 comes
out as 1002 at a = 1 and c = 4.375. It then stays there.

The model's drift test computes INV_SCALE and INV_GAIN as above and runs a flat, noise-free
scene through 200 frames at gains 1.0, 2.02 and 3.7, at every level from 0 to 65,535. The
change from frame 2 to frame 200 must stay within 0.5 count. At high gain near the dark level,
where one count moves z by about one step, the loop can settle one count away instead (a =
15.49 takes a flat 449 to 452). The round-trip test holds the underlying property over 20
random detectors, at every z above 0.

With noise the loop keeps a small bias, because the blend is non-linear in the stabilized
domain. A static 10,000 counts at a = 1 with Poisson noise (sigma 100) and a blend gain of
1/16 settles 9 counts low over frames 50 to 99 of the model's noisy-bias test, which holds the
bias within 0.2 sigma.

Tile schedule
=============

A tile is a two-beat header, a 6,400-beat reference window and a 6,400-beat current window.
With the source always valid and the sink always ready, the first header beats of two
consecutive tiles must be at most 13,200 cycles apart. The block takes 12,803 cycles a tile
in steady state, which is the 12,802 beats and one cycle in which ``s_axis_tready`` is low
while the block decides whether the next header may start (see the interface document,
section Acceptance).

At most two tiles are in flight. A tile is in flight from the acceptance of its header's first
beat until its trailer's last beat has been sent. A header waits while two tiles are in
flight, and a configuration packet waits while any tile is in flight. Configuration is
expected to change once a frame or less often, so the drain costs under 0.1% of a frame.

Speed grade
-----------

The grade ``xdn_fast`` is the same RTL built with the define ``XDN_GRADE_FAST``, clocked at
130 MHz (7.692 ns). At 30 frames/s the tile work takes 256 x 30 x 13,200 = 101.4 M cycles a
second. That leaves 11.9% of the cycles for DRAM stalls at 115 MHz and 22.0% at 130 MHz, so the
faster grade serves a processor whose tile DMA shares its DRAM more heavily. A frame of 256 tiles
then takes 26.0 ms.

The grade is a drop-in for ``xdn``. Its ports, pins, outline, supply strap centre lines, modes,
function and the memory test's cycle count are those of ``xdn``, and every target of this text
holds for it at its own period. The port delays of 3.5 and 4.3 ns stay absolute. Its pipelines
take the extra registers that the shorter period needs (sections Pipelines and latencies, and
Memory test), and its stream ports are registered beside the pins (interface document, section
Speed grade).

Window framing
--------------

Framing is by count. A window ends after its 6,400th beat. A window that ends early (TLAST,
or a TUSER beat that starts a packet) is padded to 6,400 pixels with its last pixel, or with 0
if it had none. Beats after the 6,400th are dropped up to TLAST. Every tile gives 4,096 pixels
and a trailer whatever its framing, and the trailer flags the error. The interface document
gives the outcome of every framing and packet fault.

Coefficient memory
==================

Four 512 x 64 single-port SRAMs form one memory of 2,048 words, with bank = address[1:0] and
the bank's row = address[10:2]. A word holds four coefficients, lane i in bits 16i+15 to 16i.

=========  ===========  ===========================================================================
level      addresses    word at (row n, group g, band b) holds lanes i = 0..3
=========  ===========  ===========================================================================
1          0 - 1199     address (n*10 + g)*3 + b with b = 0 HL1, 1 LH1, 2 HH1, lane i column 4g+i
2          1200 - 1499  address 1200 + (n*5 + g)*3 + b with b = 0 HL2, 1 LH2, 2 HH2, lane i column 4g+i
3          1500 - 1599  address 1500 + n*10 + k, lanes LL3, HL3, LH3, HH3 of position (n, k)
spare      1600 - 2047  not used
=========  ===========  ===========================================================================

All 6,400 coefficients of a window fit four to a word in 1,600 home words. In the reference
pass the forward engine's words pass the blend unchanged and are written to their home
addresses. In the current pass each current word reads its reference word at the same address,
passes through the blend and is written back there. The inverse engine reads the blended
words. Words of one level are always written and read in increasing address order, so one
counter a level tracks each stream.

Ordering rules
--------------

1. The blend reads a reference word only in the current pass of the tile whose reference pass
   wrote it, and the reference pass wrote it before (it leads by at least 16 rows).
2. The inverse engine reads a blended word only after the blend has written it.
3. The reference pass of the next tile writes a home word only after the inverse engine has
   read it for the previous tile. The input is held off per input row to keep this, and the
   padding pixels of a short reference window are held off like real ones.
4. Every stream waits a bounded number of cycles for its bank. Reference reads never wait.
   A write-back waits at most 8 cycles in a four-entry queue, and an inverse read is granted
   within 16 cycles once rule 2 allows it.

After reset the progress counters read as fully drained. Each rule is an assertion in the RTL,
and rule 4 keeps an age for every queued write-back.

Line buffers and column state
=============================

The forward engine's 256 x 32 two-port SRAM holds level-1 column state, one word a column (80
words). Each input pixel reads its column's word on one port and writes it back on the other.
The inverse engine's macro holds its level-1 column state the same way, and that state
includes the even output row that the second half of each row pair sends out.

The column state of levels 2 and 3 is kept in registers in both engines, where the plan had
put it in the spare words of the coefficient memory. This keeps the timing of every memory
stream fixed, at a cost of about 113,000 um2 of cells in the forward engine and 99,000 um2 in
the inverse engine (section Size).

Pipelines and latencies
=======================

====================================  =========  =========  ==============
measure                               limit      ``xdn``    ``xdn_fast``
====================================  =========  =========  ==============
stabilizer, input register to         10 cycles  6 cycles   7 cycles
transform
blend, coefficient in to              8 cycles   4 cycles   5 cycles
coefficient out
inverse stabilizer                    none       8 cycles   8 cycles
====================================  =========  =========  ==============

The 130 MHz grade ``xdn_fast`` adds one stage to each of the first two pipelines, so that each
of their arithmetic stages fits the shorter period. The stage plans are in the
microarchitecture document.

Size
====

The planned size of ``xdn`` is 53,301 standard cells (12,626 of them registers, 1,005,063 um2)
and six SRAM macros (792,943 um2), at 32 curve entries, the smallest curve that the
requirements allow. These are the figures of the synthesis of release 1.1 in ``make signoff``
(``runs/2026-12-25-release-1.1.rst``). The sign-off limit of 62,000 cells is not a planned
size. It is a ceiling at twice the requirements' estimate of about 31,000 cells.

The size was set at the RTL freeze of release 1.0, whose synthesis in ``make signoff`` on
commit ``63de96f`` gave 52,692 cells (12,558 registers, 995,073 um2,
``runs/2026-12-25-rtl-freeze.rst``). It replaced the estimate of about 31,000 cells and
530,000 um2 that was made before the RTL. The design holds no cell that its function does not
use, and nothing was left out of it to meet the estimate.

The estimate differs from the built block for two reasons:

* The column state of levels 2 and 3 of both wavelet engines is held in registers (section
  Line buffers and column state). These arrays take 5,044 cells (4,151 registers) and
  212,480 um2: 113,249 um2 in the forward engine and 99,231 um2 in the inverse engine.
* The first synthesis of the full RTL and its trials at 32, 64 and 128 entries
  (``runs/2026-12-25-first-synthesis.rst``) found the units larger than the estimate allowed,
  58,700 cells at 64 entries and 52,796 at 32. The two engines, the blend and the inverse
  stabilizer set the size, and the curve costs only about 90 cells an entry, so no entry count
  within the requirements comes near 31,000 cells.

The column state accounts for 46% of the 465,000 um2 by which the cell area exceeds the
estimate, and the unit sizes for the rest. The units are:

====================  ======================  ======  =========  =============  ======
unit                  trial at 32, cells      cells   registers  cell area um2  macros
====================  ======================  ======  =========  =============  ======
``u_axis_in``         1,061                   1,055   160        15,508
``u_config_regs``     1,101                   1,116   325        22,520
``u_tile_ctrl``       331                     329     87         6,254
``u_stabilizer``      3,204                   3,463   319        45,411
``u_dwt_fwd``         8,828                   8,858   3,768      234,085        1
``u_coef_mem``        3,358                   3,357   790        61,200         4
``u_gain_curve``      2,893                   2,887   432        43,598
``u_blend``           8,780                   8,409   984        119,808
``u_noise_est``       2,064                   2,072   462        37,741
``u_dwt_inv``         12,439                  12,379  4,100      281,726        1
``u_inv_stabilizer``  5,810                   5,868   545        78,398
``u_axis_out``        2,704                   2,706   584        47,134
top level             223                     193     2          1,689
total                 52,796                  52,692  12,558     995,073        6
====================  ======================  ======  =========  =============  ======

Release 1.1 adds the memory test (section Memory test). In its synthesis the sequencer
``mem_test``, the six memory interfaces and the synchronizer of ``mbist_run`` take 671 cells
(66 registers) and 10,632 um2, and the test's reset synchronizer 2 cells. The functional RTL is
unchanged and keeps its 12,558 registers, and the synthesis of the whole block gives its units
52,628 cells, 64 fewer than the table (``make synth`` on commit ``497091e``, whose RTL is that of
release 1.1). That makes the planned size of 53,301 cells. ``xdn_eco1`` adds nine registers and
the gates that drive them to the layout of ``xdn`` (microarchitecture document, section
Saturation flag).

The top level holds the reset synchronizer and the glue between the units. ``make synth``
writes this table for each run to ``build/synth/units.rpt``, with the level-2/3 column-state
arrays of both engines on their own rows.

Reset
=====

``rst_n`` is asserted low asynchronously and released through a two-flop synchronizer, so
the logic leaves reset on the second rising edge of ``clk`` after release. The minimum reset
length is 3 cycles of ``clk``: two to clear the synchronizer and one for the asynchronous
clear of every register to settle. Reset clears every register, pipeline, handshake and
counter, so a reset in mid-traffic abandons any packet or tile in progress on both ports.
``s_axis_tready`` and ``m_axis_tvalid`` are low during reset and until the synchronizer
releases. ``s_axis_tready`` first rises after the third rising edge of ``clk`` after release,
and a beat that waits there transfers at the next edge. The input's first beat must be the
first beat of a packet, and the first output beat belongs to the next tile that is sent in.
In ``test_mode`` the synchronizer is bypassed.

Memory test
===========

The block tests its six SRAM arrays at speed with a built-in March C- test. You start it by
raising ``mbist_run`` and holding it high, and read the result on ``mbist_done`` and
``mbist_fail`` once ``mbist_done`` is high. The test runs on ``clk`` at 115 MHz (130 MHz in the
``xdn_fast`` grade) with ``test_mode`` and ``scan_en`` low.

``mbist_run`` passes through a two-flop synchronizer, so it may change at any time. While its
synchronized value is high, or a memory is still on its test port, the functional logic is
held in reset through the reset synchronizer. Both streams then behave as in a reset
(section Reset): ``s_axis_tready`` and ``m_axis_tvalid`` are low, any packet or tile in
progress is abandoned, and a beat that ``m_axis_tready`` had not taken is lost. Counted from
the edge that first samples ``mbist_run`` high, the functional logic is in reset after the third
rising edge of ``clk``. A beat that the input takes before then is lost with the rest of its
packet. Counted from the edge that first samples ``mbist_run`` low, the functional logic leaves
reset after the fourth edge if the test stopped before ``mbist_done`` rose, and after the third
edge once ``mbist_done`` has risen or when ``mbist_run`` was sampled high at one edge only.
``s_axis_tready`` first rises one edge later, so a beat that waits there transfers at the sixth
or the fifth edge. The test itself is reset by ``rst_n`` alone, so a test result survives the
functional reset that the test applies.

Algorithm
---------

Each array is written and read through its test port, one operation a cycle, with every bit
of the write mask enabled. The test runs the six elements of March C- over every word, first
with a solid background and then with a checkerboard:

=======  =========  ==================
element  order      operations a word
=======  =========  ==================
M0       up         w0
M1       up         r0, w1
M2       up         r1, w0
M3       down       r0, w1
M4       down       r1, w0
M5       up         r0
=======  =========  ==================

``0`` is the background and ``1`` its complement. With the solid background the word is all
zeros. With the checkerboard every even bit of the word at address a equals bit 0 of a and
every odd bit is its complement, so neighbouring bits and neighbouring words differ.

One 9-bit address sequence serves all six memories. The banks (512 words) act on every
address. The line buffers (256 words) are written on port B and read on port A, as the
design uses them, and they act on addresses 0 to 255 and idle above. A read is compared with
the expected word in the next cycle, straight from the memory's outputs.

Length and result
-----------------

The two backgrounds take 2 x 10 x 512 = 10,240 operations. ``mbist_done`` rises on the
10,245th rising edge of ``clk`` after the edge that first samples ``mbist_run`` high, in both
grades. Counted from that edge, the test proceeds as follows:

=================  ==========================================  ==========================================
edges              ``xdn``                                     ``xdn_fast``
=================  ==========================================  ==========================================
1                  second synchronizer flop                    the same
2                  the sequencer starts, and the fail bits     the same
                   are cleared on the next edge
3                  the first operation is sent to the          the same
                   memories
4 to 10,243        the memories perform the 10,240             the same
                   operations, one an edge
10,244             the last read is compared, one flop for     the last read is compared, one sticky
                   each 16 read bits                           flop for each 4 read bits, and a
                                                               mismatch shows on ``mbist_fail``
10,245             a mismatch of the last read shows on        ``mbist_done`` rises
                   ``mbist_fail``, and ``mbist_done`` rises
=================  ==========================================  ==========================================

That is 3 edges of start, 10,240 operations and 2 edges of finish, 89.1 us at 115 MHz and
78.8 us at 130 MHz. A mismatch shows on ``mbist_fail`` one edge after its read is compared in
``xdn``, and at the edge that compares it in ``xdn_fast``. A mismatch in the last read therefore
shows together with ``mbist_done`` in ``xdn`` and one edge before it in ``xdn_fast``, and in both
grades the fail bits are final while ``mbist_done`` is high.

=================  ==============================================================
output             meaning
=================  ==============================================================
``mbist_done``     high from the end of the test until ``mbist_run`` is seen low
``mbist_fail[0]``  a read of coefficient bank 0 differed from the expected word
``mbist_fail[1]``  the same for bank 1
``mbist_fail[2]``  the same for bank 2
``mbist_fail[3]``  the same for bank 3
``mbist_fail[4]``  the same for the forward engine's line buffer
``mbist_fail[5]``  the same for the inverse engine's line buffer
=================  ==============================================================

A fail bit is sticky. ``rst_n`` clears it, and so does the start of the next test. It keeps its
value after ``mbist_run`` falls. The bits are valid only while ``mbist_done`` is high, since a
test that is stopped early leaves them as they were when it stopped.

Stopping and repeating
----------------------

If ``mbist_run`` falls before ``mbist_done`` rises, the test stops, every memory returns to
its functional port and ``mbist_done`` stays low. A test starts again from the first element,
with the fail bits cleared, each time the synchronized ``mbist_run`` rises. You must hold
``mbist_run`` low for at least 3 cycles between tests.

What the test covers
--------------------

The test reaches each array through the test side of the macro's input multiplexer. It finds
stuck-at, transition, coupling and address-decoder faults of the arrays as March C- does. It
does not test the functional address, data and enable paths into the macros, which only the
functional logic drives.
