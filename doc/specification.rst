=========================
Botley-MCTF specification
=========================

Design
======

Botley-MCTF is the temporal denoiser and film-grain estimator of a 4K60 encoder
pre-processor. It receives the current frame as 32x32 blocks with two quarter-pel motion
vectors per 8x8, filters every sample against motion-compensated predictions from the two
previous frames, and passes the denoised blocks on in the same order. From the flattest
blocks of each frame it estimates a lag-3 autoregressive grain model for each plane and a
piecewise-linear grain scaling function, which software reads over AHB-Lite once a frame.

The block keeps up with the 4K60 raster including blanking. That raster is 4400 x 2250
pixels at 60 Hz, or 594 Mpixel/s, and in 4:2:2 every pixel carries two samples, so the
block must take 1.188 Gsample/s. The core clock is eight times the 148.5 MHz video
reference, 1.188 GHz (841.75 ps), and the whole pipeline therefore handles one sample per
cycle. A frame period is 19.8 million cycles. A frame of 3840 x 2176 pixels (2160 rows
padded to whole blocks by the fetch stage) is 8,160 blocks of 2,048 cycles, 16.7 million
cycles, which leaves 3.1 million cycles a frame in hand. The 90 lines of vertical
blanking alone are about 792,000 cycles.

The design is built in ASAP7 with OpenROAD-flow-scripts. It holds about 50,000 cells
(estimate), 24 SRAMs and one PLL, and is delivered as one hardened block with one
hardened partition inside it.

Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - Level
     - Units
     - Cells (estimate)
     - SRAMs
   * - ``botley_mctf``
     - PLL, clock and reset control, block and vector ingress, reference fetcher and AXI
       port, reference banks, reference read and interpolation, strip buffers, filter,
       egress, AHB-Lite slave and register bridge
     - 74,000
     - 18
   * - ``mctf_grain``
     - flat-block selector, residual slots, window generator, covariance lanes,
       covariance sums, histogram, FP32 solver, grain registers
     - 53,000
     - 6

The grain estimator is hardened on its own because it is half of the logic, it is fed by
one narrow registered stream from the filter, and it holds the lane fan-out that limits
timing. It is instantiated once as ``u_grain`` with no parameter override. The PLL is the
black box ``mctf_pll``, instantiated as ``u_pll``. Both levels are implemented in
parallel and signed off partition first, and the whole is also timed flat. The estimates
above are the synthesized counts of the frozen RTL, rounded (26,000 and 24,000 before the
first synthesis). The cell ceilings of sign-off, 148,000 and 106,000, are twice them, as
margin for synthesis settings.

The partition has one parameter, ``N_LANES``, the number of covariance lanes. It may
range from 8 to 16. It is set to 8. The first synthesis gave about 72,700 cells for the
top level and about 58,700 for the partition at 12 lanes, well above the estimate of
50,000 in all, so the smallest accepted value is the one nearest the estimate (run record
runs/001_first_synthesis.rst).

Data format
===========

Samples are 10 bits. A frame is W x H pixels, both multiples of 32 and at most 4096,
sent as 32x32 blocks in raster order with the pixels of a block in raster order. A block
holds 1,024 luma and 1,024 chroma samples (Cb on even pixels, Cr on odd ones) and takes
2,048 cycles. For the grain estimator a block has three planes, luma 32x32, Cb 16x32 and
Cr 16x32, where the x of a chroma plane is the chroma column (x / 2 of the pixel). A strip
is 8 rows of a block, 256 pixels or 512 samples. The 8x8 index of pixel (x, y) within its
block is v = 4 (y >> 3) + (x >> 3), and the vectors of a block arrive in v order.

A stream beat carries one pixel, so the block and denoised streams need half a beat per
cycle and have twice that bandwidth. The beat and vector formats, the clamp and the
layout of the reference frames in memory are given in the Botley-MCTF interface
(sections Streams and Reference frames).

Pipeline
========

Block and vector ingress
------------------------

Each stream input goes straight into a port register, because the west ingress leaves
270 ps for the first register (see Budgets). The ready outputs come from registers, and a
small skid buffer behind each ready takes the beat that can arrive in the cycle after
ready falls. The block ingress takes a beat only when the prediction for that pixel is on
its way, so block input waits while references are fetched. The SOF beat is the
exception: it is taken without a prediction once the frame before has ended, and it
starts the reference fetch. The vector ingress clamps the components and adds the number
of components it clamped in each kept beat to CLAMP_COUNT. It counts the beats of a frame
from FRAME_SIZE, so its ready is low from the frame's last vector on.

The two start beats of a frame are taken at the same clock edge. A start beat waits when
its port register holds it with ready low in the cycle before and in the current one, so
the source still holds it in the next cycle. The block ingress waits with its SOF beat once
it has taken the EOF beat of the frame before, and the vector ingress with its ``mv_sof``
beat once it has taken the frame's last vector and has room in its queue. While both
wait, both ingresses raise ready for one cycle. No reset of any kind can then fall between
the two start beats, so the ingresses are always in the same frame. After every core reset
each ingress drops beats up to a start beat, raising ready only for one waiting beat at a
time (one beat every 3 cycles at most), so a start beat is never taken alone, and the two
start beats that end the discarding are taken together like any other pair. Discarded
vectors are not counted in CLAMP_COUNT.

Reference fetcher
-----------------

**Window.** For each reference the fetcher keeps a window of 96 luma columns and 48 CbCr
pixel columns (96 interleaved chroma samples) over 64 rows. That is 2,048 words of 64
bits in eight 256x64 banks. Window words are picture words, so picture word column w
(six samples) of picture row r is held at ring word w mod 16 and ring row r mod 64, and
the ring wraps every 96 samples and every 64 rows. With plane 0 for luma and 1 for
chroma, the bank and the address within it are::

   bank    = 2 * (r mod 4) + (w mod 2)
   address = {(r >> 2) mod 16, plane, (w >> 1) mod 8}

The four rows of a 4x4 neighbourhood differ in r mod 4, and its four samples of one plane
span at most two words of opposite parity, so the neighbourhood touches each bank at most
once.

**Reach of a block.** The vector clamp bounds what a block reads. For the block at luma
column x = 32 bx and row y = 32 by, the integer offsets of the clamped vectors are -14 to
+13 columns and -15 to +14 rows, and the interpolation taps add -1 to +2. The block
therefore reads luma columns x-15 to x+46, chroma pixel columns c-8 to c+23 (c = x / 2)
and rows y-16 to y+47, which is 62 of the 96 columns and all 64 rows.

**Fetch schedule.** While block k at column x is filtered, the fetcher fetches exactly the
columns that block k+1 reads and block k does not, luma columns x+47 to x+78 and chroma
pixel columns c+24 to c+39, over every window row and for both references. These columns
take the ring positions of luma x-49 to x-18 and chroma c-24 to c-9, which block k no
longer reads, so a fetch never overwrites a sample in use. The two ends of the new range
generally fall inside a six-sample word whose other samples are still needed. The macros
have no write mask, so such a word is read back in a free bank cycle, merged with its new
samples and written whole.

The fetch for block k+1 completes during block k, and only the first block of a block row
waits. That block needs a window that the previous row did not hold, so before the row
starts the fetcher loads the columns of its first two blocks (luma 0 to 78 and chroma
pixels 0 to 39, clipped to the frame) over every window row. At a 200-cycle read latency
this takes about 1,250 cycles once per block row, about 85,000 cycles a 4K frame
(estimate), which the 3.1 million spare cycles of a frame cover.

**Picture edges.** The fetcher clips every burst to rows 0 to H-1 and to the beats that
hold words of columns 0 to W-1. The window writer discards the words beyond the frame in
the last beat of a row. The read stage clamps coordinates to the picture before it maps
them to the ring, so samples outside the picture repeat the edge sample.

**Bursts.** Each window row, plane and reference gives one AXI4 INCR burst of 256-bit
beats over the words of the new columns, split in two where it would cross a 4 KB
boundary. A burst is at most 5 beats. A block needs 64 rows x 2 planes x 2 references,
256 bursts, in its 2,048 cycles, one burst every 8 cycles. The fetcher keeps up to 32
bursts outstanding on one ID. At one burst every 8 cycles that covers 256 cycles of read
latency, against the 200 cycles (168 ns) for which the interconnect is specified. Frame
size, stride and base addresses are sampled at the start of each frame's first fetch. A
nonzero RRESP on a beat that is not dropped after a core reset sets the sticky
CORE_STATUS.AXI_ERROR. The core sends the AXI_ERROR event to the fabric only as that bit
rises, so only the first read error after a core reset sets IRQ_STATUS.AXI_ERROR.

AXI port
--------

The AR register and the count of outstanding bursts are reset only by the system reset,
which is ``hresetn`` synchronized into ``clk_core``. A core reset that does not come from
``hresetn`` leaves them running. The port then completes an AR handshake in progress,
accepts and drops the beats of every burst still outstanding, and issues no new AR until
the count is zero. It resumes with the next frame. Because ``hresetn`` also clears the
count, it must be asserted only together with the reset of the NoC router, so that no
beat of an earlier burst can arrive after it.

Reference read and interpolation
--------------------------------

For every output sample and each reference, the read stage fetches the 4x4 neighbourhood
of the vector's integer position. The read takes exactly one cycle. The macro access,
the rotation of the eight bank outputs into row order and the selection of four samples
out of two six-sample words all reach a register within it. The stage keeps the words it
read last and reads only banks whose word changes, which leaves bank cycles free for the
fetcher. Reads always have priority at the banks.

Sample coordinates are in the picture. Out-of-picture positions repeat the edge::

   S(xx, yy) = plane[clamp(yy, 0, H-1)][clamp(xx, 0, Wp-1)]     Wp = W (luma), W/2 (chroma)

For the luma sample of pixel (X, Y) with vector (mvx, mvy) of its 8x8 and reference r::

   xi = X + (mvx >>> 2)    fx = mvx & 3
   yi = Y + (mvy >>> 2)    fy = mvy & 3

For the chroma sample of pixel X the plane is Cb when X is even and Cr when it is odd.
The column and the horizontal phase use the halved vector (arithmetic shifts), and the
rows use the luma rule::

   cx = X >> 1    mvcx = mvx >>> 1
   xi = cx + (mvcx >>> 2)    fx = mvcx & 3

The 4-tap filter has these coefficients for taps at offsets -1, 0, +1 and +2:

.. list-table::
   :header-rows: 1

   * - Phase
     - c[f][0]
     - c[f][1]
     - c[f][2]
     - c[f][3]
   * - 0
     - 0
     - 64
     - 0
     - 0
   * - 1
     - -4
     - 54
     - 16
     - -2
   * - 2
     - -4
     - 36
     - 36
     - -4
   * - 3
     - -2
     - 16
     - 54
     - -4

The horizontal pass runs first, then the vertical one, with one rounding at the end::

   h[j] = sum over k of c[fx][k] * S(xi - 1 + k, yi - 1 + j)     j = 0..3, signed 17 bits
   v    = sum over j of c[fy][j] * h[j]
   pred = clamp((v + 2048) >>> 12, 0, 1023)

One interpolator per reference produces one prediction sample a cycle.

Strip buffers
-------------

Two 256x64 macros work as a ping-pong. Each holds one strip, 256 words of six samples
(the source luma and chroma of a pixel with its two predictions). The ingress and the
interpolators fill one buffer while the filter drains the other, and the filter starts on
a strip as soon as its last word is written. Idle buffers have their clock gated.

The filter drains a strip in 512 cycles and starts the next one only after that, so a
strip that the source completes early would wait. The last prediction of a strip is
therefore held while more than 3 words of the strip before are unread. The filter then
reads the last of those words at most 4 cycles after the held prediction arrives, and the
strip's last input beat follows its prediction by 2 cycles or more, so the strip's first
read comes at most 3 cycles later than on its own 15-cycle path.

Filter
------

While a strip is written, an error unit sums the absolute differences between the source
and each prediction over every 8x8 of the strip. The sums are complete when the strip's
last pixel is written, because an 8x8 lies within one strip. Both samples of a pixel use
the sums of the pixel's 8x8. The arithmetic is exact:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - Rule
   * - Block error
     - sad_r = sum over the 64 pixels of \|Ysrc - Ypred_r\| + \|Csrc - Cpred_r\|, 17 bits
   * - Noise bin
     - bin = src >> 6, ninv = NOISE_INV[16 plane + bin] (12 bits, plane 0 Y, 1 Cb, 2 Cr)
   * - Weight
     - idx_r = min(63, (sad_r * ninv) >> 16), w_r = min(64, WEIGHT[idx_r])
   * - Numerator
     - num = 64 src + w0 p0 + w1 p1
   * - Denominator
     - D = 64 + w0 + w1, from 64 to 192
   * - Reciprocal
     - R(D) = floor((2^24 + floor(D / 2)) / D), a 129-entry table
   * - Output
     - out = min(1023, (num R(D) + 2^23) >> 24)

The filter reads the weight and noise tables in the cycle of each lookup. The first
denoised beat of a strip must leave within 18 cycles of the accepting handshake of the
strip's last input beat, with references already fetched. The planned split is 16
cycles, which leaves 2 cycles of margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Ingress register
     - 1
   * - Strip write
     - 1
   * - Strip read
     - 2
   * - Noise lookup and weight table
     - 3
   * - Weighted sum
     - 2
   * - Reciprocal and multiply
     - 4
   * - Rounding
     - 1
   * - Beat pairing and egress register
     - 2

Egress
------

The egress pairs the luma and chroma samples of each pixel into one beat and copies the
pixel's input flags [3:0]. A beat goes straight to the port register only when that
register and the egress buffer are both empty, a decision made from registers alone.
``dn_ready`` therefore reaches only load enables, the read pointer and the count. The
filter issues a pixel only when the egress has room for it.

Flat-block selector
-------------------

The filter passes every sample to the partition with its source and denoised values,
plane and block and frame flags, one sample a cycle, registered on both sides of the
boundary. The sample order is fixed (see the Botley-MCTF interface, section Partition
ports).

The selector scores each block on its luma source samples::

   S1 = sum of Y, S2 = sum of Y^2            over the 1,024 samples
   V  = (1024 S2 - S1 S1) >> 20              the variance
   G  = sum over y 0..31, x 1..31 of |Y(x, y) - Y(x - 1, y)|
   score = V + (G >> 5)

V is at most 261,632 and G >> 5 at most 31,713, so the score fits 19 bits. The residual
of every sample is r = clamp(src - den, -128, 127), and SAT_COUNT counts the clamped
samples. Residuals are stored at 8 bits so that one 256x128 macro holds two blocks. At
16 bits a macro would hold one, and the slots could not keep the flattest block while a
new candidate is written.

**Slots.** The two residual macros hold four slots of 128 words, 16 samples a word. Words
0 to 63 hold luma (word 2y + h holds x = 16h to 16h + 15 of row y, sample k in bits
[8k+7:8k]), words 64 to 95 hold Cb row y and words 96 to 127 hold Cr row y. A slot has
one of the roles WRITE (the block being written), HELD (the flattest block since the last
pick), PENDING (the flattest block of a frame that has ended), LANES (the block the lanes
work on) or FREE. Each role other than FREE is held by at most one slot, so four slots
are enough. The mean of each histogram region of a slot is kept in registers as its bin
index.

**Rules.** The slot roles change only by these rules.

#. At each block end, if there is no HELD block or the new score is strictly lower than
   the HELD score, the new block becomes HELD and the old HELD slot becomes FREE.
   Otherwise the written slot becomes FREE. A FREE slot becomes the next WRITE.
#. If the block was the last of a frame, it goes through rule 1 first. Then HELD becomes
   PENDING and the frame end is recorded.
#. When the lanes are idle and the solver is not running, a recorded frame end with no
   PENDING left starts the solver. Otherwise PENDING, or else HELD, is picked and becomes
   LANES.
#. When a pick finishes, its slot becomes FREE.

The selector writes only the WRITE slot, and a LANES slot is never written. The
partition records one frame end and holds one PENDING block, so the next frame must not
end before the previous frame's results are published (see the Botley-MCTF interface,
section Requests that meet).

Window and covariance lanes
---------------------------

A pick streams its three planes in the order Y, Cb, Cr, one position a cycle in raster
order, 1,024 cycles for luma and 512 for each chroma plane. At each position (x, y) of a
plane the window generator forms a window of 26 residuals.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Index
     - Sample
   * - 0 to 20
     - 7 (dy + 3) + (dx + 3) holds the neighbour at (x + dx, y + dy), dy -3 to -1,
       dx -3 to 3
   * - 21, 22, 23
     - the neighbours at dx = -3, -2, -1 in the current row
   * - 24
     - the co-located luma residual at luma (2x, y), chroma planes only
   * - 25
     - the current sample

A position is accumulated only when all 24 causal neighbours lie inside the block's
plane. That is luma x 3 to 28 and y 3 to 31 (754 positions) and chroma x 3 to 12 and y 3
to 31 (290 positions a plane). The other positions are streamed but add nothing, so the
pass lengths stay 1,024 and 512 cycles.

The luma model has T = 24 taps (operands 0 to 23) and each chroma model T = 25 (operands
0 to 24, the 25th being the co-located luma residual). The entries of a plane are the
upper triangle of the matrix row by row and then the cross terms with the current
sample::

   for i in 0..T-1: for j in i..T-1: entry (i, j)
   for i in 0..T-1:                  entry (i, 25)

That gives E = 324 entries for luma and 350 for each chroma plane. In pass k of a plane,
lane l accumulates entry e = k N_LANES + l (idle when e >= E), the signed 8 x 8 product
of its two operands over the valid positions. At the end of the pass each lane's sum is
added into the plane's covariance sums. A plane takes ceil(E / N_LANES) passes, so
N_LANES must be even (the two entries of a covariance word are updated together). At 8
lanes a pick is 41 passes of 1,024 cycles for luma and 2 x 44 passes of 512 cycles for
chroma, 87,040 cycles in all plus a short tail for the last unload. A frame period
therefore allows about 227 picks.

The window leaves the generator's delay-line registers through one plane select and is
registered again at each group of four lanes, so each hop is one register stage. The lanes are kept apart in synthesis so that equal
registers are not merged across them, and each group has its own clock gate.

Covariance sums
---------------

One 256x128 macro per plane (``u_covariance[p]``, plane order Y, Cb, Cr) holds 48-bit
signed sums, entry e in word e >> 1, bits [47:0] for even e and [111:64] for odd e, with
the other bits zero. Luma uses 162 words and each chroma plane 175. Both entries of a
word are updated in one read-modify-write, and the adder forwards its result when
consecutive updates hit one word, so no update reads a word before its last write has
landed. A product is at most 2^14 in magnitude, so one pick adds at most 754 x 2^14,
about 2^23.6, and 227 picks about 2^31.5, well inside 48 bits.

Macro contents are undefined at power-up. After every core reset, and after each
publication, the partition clears every covariance sum and histogram bin before it accepts
the first pick.

Histogram
---------

The 64x64 register file holds 48 bins, bin 16 plane + (mean >> 6), each a word of a
40-bit energy in [39:0] and a 24-bit count in [63:40]. A pick has 32 regions, the 16
luma 8x8s and, in each chroma plane, 8 regions of 8x8 plane samples (plane x 8a to 8a+7,
y 8b to 8b+7). For each region, mean = (sum of its 64 source samples) >> 6 and energy =
sum of r^2. At each pick every region adds its energy and 64 to its bin, both wrapping. A
region adds at most 64 x 2^14 = 2^20 of energy, so a bin reaches about 2^32.4 after 340
picks of 16 regions, and a count at most 348,160, both inside their fields.

In a flat block most regions share one bin, so consecutive updates of one bin are merged
before the write. Both ports of the file run on ``clk_core``, because the accumulation is
a read-modify-write in one domain. Software never reads the file.

Solver
------

The solver is a sequenced FP32 unit with a pipelined adder (5 cycles), a multiplier that
takes an operation every third cycle (7 cycles of latency), and a divider and a square root
that produce one bit a cycle. It starts when a frame end is recorded, no PENDING block
remains and the lanes are idle, and it has the covariance macros and the histogram to
itself until it has published and cleared them. The lanes wait while it runs. A solve of
three planes takes about 81,000 cycles in the unit bench, against the vertical blanking
of about 792,000 cycles.

The factor L is kept in the covariance macro of the plane being solved, in words 176 to
250, which the sums never use (at most 175 words). Four FP32 values share a word, packed
column by column, and a word is written when it is full or its column ends, because the
macro has no write mask. The pivots, one row of products and the substitution vectors
stay in registers. The clear after publication wipes these words with the sums.

**Arithmetic.** Add, subtract, multiply, divide, square root and integer-to-float
conversion round to nearest even. A subnormal input reads as zero, and a subnormal result
is flushed to a zero of the same sign. There is no fused multiply-add, so every a - b c
rounds the product and then the difference.

**Normal equations.** For each plane p with T taps, A[i][j] = float(sum(i, j)) for i <= j
with A symmetric, and b[i] = float(sum(i, 25)). The decomposition, the two triangular
solves and the scaling by the reciprocal pivots follow exactly this order::

   for j in 0..T-1:
       for k in 0..j-1: W[j][k] = L[j][k] * d[k]
       d[j] = A[j][j]
       for k in 0..j-1: d[j] = d[j] - W[j][k] * L[j][k]
       if not (d[j] > PIVOT_MIN and d[j] > 0): the plane fails
       rinv[j] = 1.0 / d[j]
       for i in j+1..T-1:
           acc = A[i][j]
           for k in 0..j-1: acc = acc - L[i][k] * W[j][k]
           L[i][j] = acc * rinv[j]
   for i in 0..T-1:
       z = b[i]
       for k in 0..i-1: z = z - L[i][k] * zz[k]
       zz[i] = z
   for i in 0..T-1: y[i] = zz[i] * rinv[i]
   for i in T-1 down to 0:
       a = y[i]
       for k in T-1 down to i+1: a = a - L[k][i] * coef[k]
       coef[i] = a

A NaN pivot fails the test, as does any pivot not above PIVOT_MIN.

**Quantization.** The shift s is the largest of 9, 8, 7 and 6 for which every
\|coef[i]\| x 2^s is below 127.5, and 6 if there is none. Each coefficient becomes
q[i] = clamp(round_half_away_from_zero(coef[i] x 2^s), -128, 127), and the COEF_SHIFT
field holds s - 6.

**Scaling.** For each bin with count >= COUNT_THRESHOLD and count > 0::

   scale = min(255, round_half_away_from_zero(sqrt(float(energy) / float(count)) * 8.0))

Every other bin keeps its previous scale point and sets GRAIN_STATUS.BIN_KEPT.
A plane that fails keeps its previous coefficients and shift and sets its PIVOT_FAIL bit.
A frame with no pick changes no coefficient or scale point and sets only NO_PICK.

Publication
-----------

The solver writes its results, with kept values copied, into a second set of result
registers, and the published set then takes them in one cycle. In the same step the
partition clears the sums and the histogram, updates PICK_COUNT (the picks started since
the previous publication), FRAME_COUNT and GRAIN_STATUS, and pulses ``grain_done``. The
pulse crosses to ``hclk`` as a toggle and sets IRQ_STATUS.FRAME_DONE. SAT_COUNT is not
touched by publication.

Register bridge
---------------

Registers that software needs while the core is stopped (PLL control and status,
interrupt, identification) are in the ``hclk`` domain. The core and grain registers are in
``clk_core`` and are reached through a four-phase request and acknowledge handshake whose
address and data are held stable while the request is high. After its own reset each
side acts on the other only once it has seen the other idle, so neither reset alone can
replay or invent an access. The bridge treats the core as in reset while the
synchronized core reset is asserted or its own PLL_RESET bit is set. The bit takes
effect without synchronizer delay. The AHB rules and the registers are in the interface
specification.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 34 18 8 14 26

   * - Use
     - Macro
     - Count
     - Level
     - Instances
   * - reference windows, 8 banks per reference
     - fakeram_256x64
     - 16
     - top
     - ``u_ref_bank[8 r + b]``
   * - strip ping-pong
     - fakeram_256x64
     - 2
     - top
     - ``u_strip_buffer``
   * - residual slots, two per macro
     - fakeram_256x128
     - 2
     - partition
     - ``u_residual``
   * - covariance sums, one per plane
     - fakeram_256x128
     - 3
     - partition
     - ``u_covariance``
   * - histogram
     - fakeregfile_64x64
     - 1
     - partition
     - ``u_histogram``

Every macro is reached through a wrapper (``mctf_sram_256x64``, ``mctf_sram_256x128``,
``mctf_regfile_64x64``) whose macro instance is ``u_macro``. Read data appears the cycle
after a read and is used only in that cycle. A write replaces the whole word. Contents are
undefined at power-up and are never assumed cleared. The macros have a typical corner
only, so sign-off derates them by 10%, and figures that rest on them are estimates. All
pins of a macro are on its left edge on M4, so macros stay upright and are mirrored
where their pins must face east. Idle macros have their clocks gated.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 15 35 12 38

   * - Clock
     - Source
     - Period
     - Reaches
   * - ``ref_clk``
     - port, 148.5 MHz
     - 6.734 ns
     - the PLL reference only
   * - ``clk_core``
     - ``u_pll/clk_out``, 8 x ``ref_clk``
     - 841.75 ps
     - all core logic, the 24 SRAMs, ``mctf_grain``, and ``clk_core_out``
   * - ``hclk``
     - port, 400 MHz, asynchronous to ``clk_core``
     - 2.5 ns
     - AHB slave, bridge fabric side, fabric registers
   * - ``scan_clk``
     - port, 200 MHz
     - 5.0 ns
     - every register in mode ``shift``

The modes are ``func`` and ``shift``. In ``shift`` the static ``scan_mode`` selects
``scan_clk`` in the clock mux after the PLL (``u_core_clock_mux``) and in a second mux
ahead of the ``hclk`` tree (``u_fabric_clock_mux``), and ``scan_en`` is 1. Setup
uncertainty is 25 ps, 10 ps of it PLL jitter, and hold uncertainty is 8 ps, on every
clock.

The core clock is also an output. ``clk_core_out`` is tapped after the clock mux at the
root of the tree, so that the neighbours on the block's synchronous ports can be clocked
from it and balanced to it. In ``func`` it stops while the PLL is held in reset, and in
``shift`` it carries ``scan_clk``. The constraints declare it as a clock generated from
``u_pll/clk_out``.

Scan is full scan with 16 chains, 8 in each level, stitched by location after placement.
Each level's flops are cut into eight slices across the edge that holds its scan pins (the
south edge at the top, the west edge in the partition), and each chain walks out from that
edge on one half of its slice and back on the other, so that both of its ends lie near its
pins. No chain ends on a synchronizer's first stage, and each chain starts and ends on a
flop of the core clock, against which the scan ports are timed.
Clock gates are ICG cells whose test enable is ``scan_en``, placed on the lanes, the
solver, the fetcher, the strip buffers and the filter's idle paths. Every gate enable
includes the domain's reset, so that synchronous resets act while a unit is idle.

Resets
======

Sources and release
-------------------

``hresetn`` resets the fabric domain and, through the core reset, the core domain as
well. ``core_rst_n`` resets the core domain alone. The core reset is asserted while
``core_rst_n`` is low, ``hresetn`` is low or the PLL is not locked, which includes every
time the PLL is held in reset by PLL_RESET, by ``hresetn`` or by ``scan_mode``. Each reset
is asserted asynchronously and released through a two-flop synchronizer in its own
domain. The core reset is released 16 ``clk_core`` cycles after its synchronizer
releases, so a short loss of lock still gives a full reset. The AXI port has its own
synchronizer, from ``hresetn`` alone.

Every functional register has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. ``blk_ready``, ``mv_ready`` and ``dn_valid`` pass an AND gate after
their registers, driven by the asynchronously asserted core reset. They are held low as
soon as a core reset begins, even while ``clk_core`` is stopped, until the core reset is
released. ``axi_arvalid`` passes a fourth gate, driven by the asynchronously asserted AXI
port reset, because AXI requires ARVALID low during ``hresetn`` while ``clk_core`` is
stopped. These four gates are the only outputs that do not come straight from a
register. No other port can accept a transfer from logic in reset. The AXI port is not in
reset during a core reset of other origin, and the AHB slave answers every core access
with ERROR while the fabric sees the core in reset.

Every core reset sets IRQ_STATUS.CORE_RESET through a flop that is set asynchronously,
because ``clk_core`` may be stopped.

Each reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Effect
     - Software sees afterwards
   * - ``hresetn``
     - Resets the fabric registers, the AHB slave and the bridge. Holds the PLL in reset,
       which stops ``clk_core`` and asserts the core reset. Resets the AXI port and its
       count. Must be asserted together with the NoC router's reset. The ingresses
       discard input as after ``core_rst_n``.
     - Fabric registers at their reset values (PLL code x8, interrupts disabled,
       CORE_RESET set). LOCK low and CORE_IN_RESET high until the PLL locks and the core
       is released. Core accesses end with ERROR until then, and afterwards core and
       grain registers hold their reset values.
   * - ``core_rst_n``
     - Resets the core domain and the partition, but not the AXI port, which drains the
       bursts still outstanding. The ingresses discard input up to the start of the first
       frame that had begun on neither stream, and the output of the interrupted frame
       is lost.
     - CORE_RESET set. Core accesses end with ERROR while CORE_IN_RESET is 1. Core and
       grain registers then hold their reset values, and CORE_STATUS.FETCH_BUSY is 1
       while bursts drain. Fabric registers are unchanged.
   * - Loss of lock
     - As ``core_rst_n``, for any length of the loss.
     - As ``core_rst_n``, with IRQ_STATUS.LOCK_LOST also set.
   * - PLL_RESET
     - As ``core_rst_n``, with ``clk_core`` stopped until the PLL is released and locks.
     - As ``core_rst_n``. LOCK_LOST is not set, because the loss was requested.

After every core reset the partition clears all covariance sums and histogram bins before
it accepts the first pick, so no partial sum of an interrupted frame reaches a later
publication.

Minimum length
--------------

``hresetn`` and ``core_rst_n`` must each be held low for at least 20 ns. Both are
asserted asynchronously, so every reset synchronizer and the three port gates see any
pulse at once. The length must then satisfy every clock, pipeline and handshake that the
pulse clears.

* The fabric registers use a synchronous reset on ``hclk``, which runs during
  ``hresetn``. A 20 ns pulse spans 8 ``hclk`` periods and the synchronizer holds the reset
  two edges longer, against the one edge a register needs.
* The PLL reset follows the fabric's synchronized reset, so it lasts at least 20 ns plus
  two ``hclk`` periods, 25 ns. A 20 ns pulse is about three ``ref_clk`` periods
  (20 / 6.734 = 2.97), and 25 ns contains at least three ``ref_clk`` edges.
* The core domain is released only after its synchronizer (2 edges) and the count of 16
  ``clk_core`` cycles, both counted after the sources end and, for ``hresetn``, after the
  PLL has relocked. Every core register, including those behind clock gates, therefore
  sees at least 16 edges in reset whatever the pulse length. This flushes every core and
  partition pipeline, because each register clears at its first edge in reset.
* The AXI port's synchronizer releases two ``clk_core`` edges after the clock returns,
  so its registers see at least two edges in reset against the one they need.
* The fabric sees a core reset through CORE_IN_RESET and the bridge, over a two-flop
  synchronizer into ``hclk`` that needs the reset state for about three ``hclk`` periods
  (7.5 ns). A 20 ns ``core_rst_n`` keeps the core in reset for at least 20 ns plus 18
  core cycles, about 35 ns or 14 ``hclk`` periods, so the fabric always sees it, and every
  core access still waiting at that point ends with ERROR.
* The bridge handshake and the AXI drain depend on no length. Each bridge side acts only
  after it has seen the other idle, the acknowledge synchronizer into ``hclk`` is never
  reset, and the drain counts bursts rather than cycles.

A loss of lock has no minimum, because the core reset is released only after the count
of 16 cycles that starts when lock returns.

PLL integration
===============

The analog team's integer-N PLL is a black box of 28 x 24 um. It takes ``ref_clk``, a
static 12-bit code and an active-high reset, and gives ``clk_out`` (at most 12 fF of
load) and an asynchronous ``lock``. The code holds the feedback divider in [5:0] and the
bandwidth in [11:6], and its reset value 0x088 gives x8 with bandwidth 2.

The PLL sits in the north-west corner beside the ``ref_clk`` pin and its own VDDA and VSSA
bump pair, and draws 3 mA from them. Its LEF obstructs the body. The signal pins lie on
M4 at the east edge, and the M4 obstruction stops 0.072 um short of their ends, the
spacing that M4 asks beside wide metal, so that the router can leave each pin on M4. The
4 um halo carries a placement blockage and, from the power grid on, a routing blockage on
M1 to M7 that leaves M4 open in front of the pins, from one track below the lowest pin to
one track above the highest. With the placement blockage alone, 7 foreign nets crossed the
halo in run 016. No other net may have a wire in the halo. The floorplan check samples
the routing blockage every 0.5 um on each layer and looks for foreign wires, after
placement and after routing.
The clock mux sits just outside the halo and is the only load on ``clk_out``.

The code and the PLL reset come from PLL_CTRL in ``hclk``. The PLL is held in reset while
PLL_RESET is set, while ``scan_mode`` is 1 and while the fabric is in reset, so shifting
the register never reaches a running PLL. The code is taken only from a write that finds
PLL_RESET set and keeps it set, so it is steady before the reset falls. ``lock`` passes a
two-flop synchronizer into ``hclk`` for PLL_STATUS, and it joins the core reset ahead of
the core reset synchronizer. While the PLL is meant to be locked, a loss of lock sets a
flop asynchronously, and its synchronized copy sets IRQ_STATUS.LOCK_LOST, so a loss
shorter than an ``hclk`` period is not missed.
The views written for the PLL are listed in the Botley-MCTF integration notes
(section PLL views).

Floorplan
=========

The outline and partition sizes are fixed at RTL freeze from the synthesized area. The
figures below are the first floorplan, derived from the estimates of the plan, and the
runs will confirm them.

Area
----

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Content
     - Derivation
     - Area (um2)
   * - standard cells
     - 50,000 x 0.13
     - 6,500 (estimate)
   * - 18 x fakeram_256x64
     - 18 x 16.72 x 42
     - 12,640
   * - 5 x fakeram_256x128
     - 5 x 16.72 x 84
     - 7,022
   * - 1 x fakeregfile_64x64
     - 8.36 x 28
     - 234
   * - PLL
     - 28 x 24
     - 672
   * - total, both levels
     -
     - 27,069

At the starting utilization of 53%, taken flat over all cells and macros of both levels,
these contents need about 51,000 um2 of core, or 277 x 185 um at 3:2. Sign-off counts the
partition as one macro at the top, so a project script measures the flat figure and holds
it within 3 points of 53%.

Partition
---------

The partition holds 24,000 cells (3,120 um2, estimate) and 7,257 um2 of macros, which at
53% need 19,580 um2. Two 84 um macros stacked in one column, with a little margin, set the
core height to 170.1 um, and at that height 19,580 um2 gives 115.1 um of width. The
macros stand in two columns along the east edge with their pins facing west into 22 um
channels. The Y and Cb sums form the east column and the two residual macros the one
beside it. The Cr sums (south) and the histogram file (north) form a third column across
another 22 um channel. Three 16.72 um columns and two channels take 94.2 um and leave
about 24 um of logic along the west edge, so the core is 117.9 x 170.1 um and the
partition 120.1 x 172.3 um. Its flat utilization at the estimates is 51.7%. Every signal
pin is on the west edge facing the filter, with the clock pin near the north end of that
edge, towards the die centre. The partition routes signals on M2 to M6 only.

Top
---

The die is three vertical bands that follow the data from west to east.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Band
     - Width
     - Contents
   * - West
     - 62 um
     - The PLL in the north-west corner with its halo. Below it the ingress registers at
       the west pins (about 20 um), the two strip buffers in one column and a 24 um
       channel for the strip and error logic. The AHB slave and the bridge at the
       south-west pins.
   * - Centre
     - 123 um
     - The 16 reference banks as four columns of four, 172.1 um tall (four 42 um macros
       with 1.35 um gaps). Reference 0 in the west pair, reference 1 in the east pair.
       Each pair faces an 18 um read channel with its read stage in the middle, within
       about 100 um of every pin of its eight banks. The interpolators and the filter in
       the 20 um between the pairs and beside them, and the AXI registers along the north
       edge.
   * - East
     - 120 um
     - The partition in the south, 120.1 x 172.3 um, with the egress registers and the
       ``dn_`` pins in the 16.7 um above it. About 10 um separates it from the centre
       band.

The centre band is 4 x 16.72 + 2 x 18 + 20 = 122.9 um, and the bands with the gap add up
to about 316 um. The partition and the egress above it set the height to 190 um. The die
is therefore 316.0 x 190.1 um with a core of 313.8 x 187.9 um, 58,980 um2. The bands, not
the utilization, set this outline. With the estimated cell area the flat utilization is
46%, and it reaches 53% at 10,690 um2 of cells, 0.21 um2 a cell at 50,000 cells. The
synthesized area decides which figure holds (to be measured at the first synthesis).

Signals route on M2 to M7 at the top, and the top passes over the partition on M7. Pin
sides are given in the Botley-MCTF interface, section Top-level ports.

As built
--------

The synthesized area set the outline (runs 001 and 003). The partition is 132.2 x 183.6
um with the same three macro columns, and the die is 322.7 x 216.0 um with a core of
320.5 x 213.8 um. Cells and macros of both levels fill 53.7% of that core at the
floorplan. The PLL stands against the core's north-west corner, so that no row ends
inside its halo, and the core clock mux is fixed just east of the halo, level with the
PLL's clock pin.

Inside the partition the gap between the two macros of each column has a placement
blockage. The residual column's gap is the only passage for the window bus below M6, whose
tracks over the macros carry the power straps, and the gap between the east macros is a
dead end; in the first global route both were full of window generator cells and held most
of the overflow (run 008).

Inside the partition, each group of four covariance lanes and its window register has a
placement region 16 um wide against the residual column, one in the south half and one
in the north half. The unload chain runs through both groups, and without the regions
the placer stretched the lane at the group boundary over the partition's height (run
005). The east side of the channel stays free for the covariance read-modify-write
beside the macro pins.

RTL freeze
----------

The RTL is frozen as it stands at commit 590316c. It differs from the RTL first frozen at
commit 7013bfc only in the block and vector ingresses and their wiring in the filter path,
the strip buffers' prediction queue and the fabric's PLL_CTRL and LOCK_LOST logic, each
mended for a failing bench run (``restart``, ``strip_latency``, ``lock_drop`` and
``pll_program``). The partition's RTL is unchanged. A later change to the RTL needs a reason from a report, a review or a
failing test, and is recorded with it.

The outline for the frozen RTL follows from its synthesized area. The top's netlist holds
9,319.3 um2 of standard cells (run 016) and the partition's 6,812.8 um2 (synthesis of
commit 7013bfc, run 014), each being the synthesis area report less the memories' Liberty
areas. The macros take 20,568.8 um2 by their LEF outlines (18 x 702.24, 5 x 1,404.48,
234.08 and the PLL's 672), 36,700.8 um2 in all. At 53% flat utilization that needs a core
of 69,247 um2, 322.3 x 214.9 um at 3:2, and with the 1.08 um margin on each side a die of
324.5 x 217.0 um, 70,412 um2, which the top's sign-off limits hold as the most die area
allowed. The built core, 320.544 x 213.84 um (68,545 um2) in a die
of 322.704 x 216.0 um (69,704 um2), holds the same area at 53.5%. The runs add clock,
repair and hold buffers to these figures; the targets script measures the flat
utilization of the final layout.

Clock tree
==========

The top's clock leaves the mux at the PLL on a trunk with double spacing to the centre of
the die between the two bank channels, and is balanced from there. The trunk reaches the
partition's clock pin, which faces the centre. Insertion delay must stay under 350 ps and
skew under 30 ps within each level.

The trunk keeps the minimum wire width. The kit's design rules admit no wire of an even
multiple of the minimum width (M4.W.3 and M5.W.3, for example) and want a via exactly as wide
as the wire it lands on (V4.M5.AUX.2), so a double-width trunk cannot be drawn legally. Routed
at double width in run 013, it kept 15 Rect Only violations on M5 where single vias met it.

The tree builder gives macros a tree of their own, clocked well ahead of the registers,
so the SRAM clock pins are taken off the clock net before the tree is built and each is
then joined to the nearest leaf of the register tree grown from its own clock net. At the
top level each reference bank and strip buffer has a clock gate that drives only the
macro's 25 fF clock pin. As ICGx1 these gates took 151.5 ps at SS and left up to 274 ps of
slew at the pin (run 016), so the 18 gates are sized to ICGx4 before the tree is built.
Leaf clusters are limited to 25 um at the top, because the 55 um leaf nets behind the
reference read's clock gates were over the 60 ps clock slew limit at TT. The
partition's registers sit behind its own tree, about 430 ps at SS; balanced to it, the top's
registers came out at up to 826 ps, so the partition's clock pin is held back too and
joined after the tree to the branch nearest the root whose buffer stands within 150 um of
it (run 009). The partition's registers are therefore clocked later than the top's, which
the partition's registered boundary and the top's hold repair absorb. The
tree's root net and its first two levels of branches carry the trunk rule. Clock gates sit
early in the tree, ahead of the branches they feed, which leaves their enables about 230
ps less than a register path, so every enable that includes a reset takes it from a
register: the partition registers its reset at the boundary.

Power grid
==========

Both levels have M1 and M2 rails along the rows and M5 and M6 straps, at a 5.4 um pitch
at the top and 2.7 um in the partition. The macros' M4 supply pins meet the M5 straps.
The partition's M6 straps are its power pins, and the top's M8 and M9 mesh (1.6 um wide
at a 10 um pitch) connects down to them. VDD and VSS bumps are each on their own 40 um
grid, interleaved, and each bump is modelled in the IR check as a pad-sized feed area.

VDDA and VSSA are separate nets. They have their own short M8 and M9 straps from their
bump pair to the PLL's M7 pins, and the digital mesh is cut out over the PLL. The grid
script makes the PLL body a voltage domain of its own, which holds no standard cell, so
the digital grid stops at its edge. The domain must not cover the halo: the rows beside
the PLL end inside the halo, and a row that reaches into a domain belongs to it, so those
rows would get no rails (run 016).

The sign-off configuration of the top carries the bump model as feed points. VDD and VSS
bumps stand every 40 um, the two grids offset by 20 um in both directions, and each bump
feeds the M9 straps of its net under a 16 um pad at three points along each strap. No
digital bump stands over the PLL. The VDDA and VSSA pair stands over the PLL on 12 um pads.
The drop analysis adds the figures given for IR analysis to each macro's own Liberty
power, and 2.1 mW (3 mA) to the PLL.

Static IR drop may be at most 2% on every net, shared as 1.6% at the top and 0.4% in the
partition because the two drops add. The grid is designed for the macro power of the
Liberty models, 1.345 pJ per clock edge or about 3.2 mW for a macro clocked every cycle,
which is more than the 1.8 mW (256x64), 3.0 mW (256x128) and 0.8 mW (64x64) given for
IR analysis. The IR figures are to be measured by sign-off at both levels.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Path
     - Budget
   * - One-cycle reference read, SS
     - 841.75 period - 25 uncertainty - 40 OCV - 30 skew = 747 ps are available. The path
       uses 440 ps (macro clock-to-output 218 x 1.1 = 240, bank rotation and alignment
       120, 100 um of wire 60, setup 20), which leaves 307 ps (estimate on the typical
       macro view).
   * - West ingress
     - 841.75 - 547 - 25 = 270 ps to the first register, so the block and vector inputs
       go straight into port registers.
   * - Sender handshakes
     - ``dn_ready`` drives the load enables of the beat registers in 841.75 - 380 - 25 =
       437 ps. ``axi_arready`` and ``axi_rvalid`` have 841.75 - 340 - 25 = 477 ps, and the
       AHB address phase 2500 - 1250 - 25 = 1225 ps for decode.
   * - Lane window broadcast
     - one register stage per hop and at most 100 um a hop
   * - SRAM input hold
     - 50 ps at every corner, met by useful skew or by hold buffers at the macro pins
   * - Threshold voltage
     - SLVT at most 25% of cells. LVT is the main flavour and RVT is used where slack
       allows.
   * - Clock
     - top insertion under 350 ps, skew under 30 ps within each level
   * - Reference cluster power
     - 16 banks at up to 3.2 mW, 51 mW in about 110 x 180 um, about 2.6 W/mm2, the
       densest region of the grid

Port budgets count from the mean clock arrival at the block's registers.

Verification figures
====================

The top-level testbench checks every denoised beat and every grain register against the
reference model and prints two figures from its ``workload`` run.

``FIGURE samples_per_kcycle N`` is the sustained rate. The run sends a block row of at
least 8 blocks back to back, with vectors drawn over the whole clamped range and
neighbouring blocks carrying opposite extreme vectors. The design fetches its references
over AXI from a memory model with a 200-cycle read latency, and ``dn_ready`` stays high.
With B the number of denoised beats from the first beat of the row's second block to the
row's last beat, and C the number of ``clk_core`` cycles from the acceptance of the first
of them to the acceptance of the last, N = floor(2000 B / (C + 2)). Full rate gives 1000,
and the goal is at least 999.

``FIGURE strip_latency_cycles N`` is the largest count, over every strip of that run, of
``clk_core`` cycles from the acceptance of the strip's last block beat to the acceptance
of its first denoised beat. The goal is at most 18.
