=====================
Botley-MCTF interface
=====================

The block has two stream inputs on the west side, the block stream and the vector stream,
and one stream output on the east side, the denoised stream. All three run on the core
clock with a valid and ready handshake. References are read over an AXI4 read master on
the north side, and software reaches the registers and the interrupt through an AHB-Lite
slave on the south side. The arithmetic and the internal units are given in the
Botley-MCTF specification.

Top-level ports
===============

Budgets are the external input or output delay in ``func``, counted from the mean clock
arrival at the block's registers. In ``shift`` every functional and scan port has half a
scan period, 2500 ps. In ``func`` the idle ``scan_in`` ports are held to 420 ps and the
``scan_out`` ports to an output delay of 100 ps, since the partition's chains reach them
through its own port and about 150 um of wire. In ``shift`` the reference clock may run
while the PLL is held in reset; it clocks only the PLL's ``lock`` output. Resets are
active low and asserted asynchronously. The last column gives the value while the logic
behind the port is in reset.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 8 12 9 41

   * - Port
     - Dir
     - Width
     - Side
     - Clock
     - Budget (ps)
     - In reset
   * - ``ref_clk``
     - in
     - 1
     - north
     -
     -
     - 148.5 MHz, the PLL reference, must run whenever the PLL is released
   * - ``clk_core_out``
     - out
     - 1
     - north
     -
     -
     - core clock after the clock mux, stopped while the PLL is held in reset
   * - ``hclk``
     - in
     - 1
     - south
     -
     -
     - 400 MHz, must run while ``hresetn`` is low
   * - ``hresetn``
     - in
     - 1
     - south
     - async
     -
     - at least 20 ns, asserted only together with the NoC router's reset
   * - ``core_rst_n``
     - in
     - 1
     - south
     - async
     -
     - at least 20 ns
   * - ``blk_data``
     - in
     - 32
     - west
     - clk_core
     - 547
     - ignored
   * - ``blk_valid``
     - in
     - 1
     - west
     - clk_core
     - 547
     - ignored
   * - ``blk_ready``
     - out
     - 1
     - west
     - clk_core
     - 547
     - 0 from the start of a core reset until its release
   * - ``mv_data``
     - in
     - 32
     - west
     - clk_core
     - 380
     - ignored
   * - ``mv_sof``
     - in
     - 1
     - west
     - clk_core
     - 380
     - ignored
   * - ``mv_valid``
     - in
     - 1
     - west
     - clk_core
     - 380
     - ignored
   * - ``mv_ready``
     - out
     - 1
     - west
     - clk_core
     - 380
     - 0 from the start of a core reset until its release
   * - ``axi_araddr``
     - out
     - 32
     - north
     - clk_core
     - 340
     - holds its last value
   * - ``axi_arlen``
     - out
     - 8
     - north
     - clk_core
     - 340
     - holds its last value
   * - ``axi_arvalid``
     - out
     - 1
     - north
     - clk_core
     - 340
     - 0 after ``hresetn``, see section AXI read master for other resets
   * - ``axi_arready``
     - in
     - 1
     - north
     - clk_core
     - 340
     -
   * - ``axi_rdata``
     - in
     - 256
     - north
     - clk_core
     - 340
     -
   * - ``axi_rresp``
     - in
     - 2
     - north
     - clk_core
     - 340
     -
   * - ``axi_rlast``
     - in
     - 1
     - north
     - clk_core
     - 340
     -
   * - ``axi_rvalid``
     - in
     - 1
     - north
     - clk_core
     - 340
     -
   * - ``axi_rready``
     - out
     - 1
     - north
     - clk_core
     - 340
     - 0 after ``hresetn``, 1 while bursts drain after another core reset
   * - ``dn_data``
     - out
     - 32
     - east
     - clk_core
     - 380
     - not defined
   * - ``dn_valid``
     - out
     - 1
     - east
     - clk_core
     - 380
     - 0 from the start of a core reset until its release
   * - ``dn_ready``
     - in
     - 1
     - east
     - clk_core
     - 380
     - ignored
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hready``
     - in
     - 1, 2, 1, 3, 1
     - south
     - hclk
     - 1250
     - ignored
   * - ``ahb_haddr``
     - in
     - 12
     - south
     - hclk
     - 1250
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - south
     - hclk
     - 1250
     - ignored
   * - ``ahb_hreadyout``
     - out
     - 1
     - south
     - hclk
     - 1250
     - 1
   * - ``ahb_hresp``
     - out
     - 1
     - south
     - hclk
     - 1250
     - 0
   * - ``ahb_hrdata``
     - out
     - 32
     - south
     - hclk
     - 1250
     - 0
   * - ``irq``
     - out
     - 1
     - south
     - hclk
     - 1250
     - 0
   * - ``scan_clk``
     - in
     - 1
     - south
     -
     -
     - 200 MHz test clock
   * - ``scan_mode``
     - in
     - 1
     - south
     - static
     -
     - 0 in ``func``. 1 selects ``scan_clk`` in both clock muxes and holds the PLL in reset
   * - ``scan_en``
     - in
     - 1
     - south
     - scan_clk
     - 2500
     - 0 in ``func``. Shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 16
     - south
     - scan_clk
     - 2500
     - chains 0 to 7 in the top, 8 to 15 in the partition
   * - ``scan_out``
     - out
     - 16
     - south
     - scan_clk
     - 2500
     - tied low in the RTL and connected by scan stitching

The block and vector inputs go straight into registers. ``dn_ready`` and ``axi_arready``
drive only the load enables of their beat registers, and ``axi_rvalid`` and the AHB
address phase drive decode logic. Every output comes from a register, apart from the
reset gates on ``blk_ready``, ``mv_ready``, ``dn_valid`` and ``axi_arvalid``.

While ``hresetn`` is low the PLL is held in reset and ``clk_core`` is stopped. The gate on
``axi_arvalid`` holds it low from the moment ``hresetn`` falls, as AXI requires during
reset. The other AXI outputs keep the value of the last core clock edge until the clock
restarts, which AXI allows.

Partition ports
===============

``mctf_grain`` is instantiated once as ``u_grain``. Every input is registered on entry and
every output comes from a register. All signal pins are on its west edge.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 68

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - ``clk_core``
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset, active low, used synchronously and registered at the
       boundary, so the partition leaves reset at the second rising edge of ``clk`` with
       ``rst_n`` high, and ``cfg_rd``, ``cfg_wr`` and ``smp_valid`` are ignored until then
   * - ``scan_en``
     - in
     - 1
     - clock-gate test enable
   * - ``scan_in``
     - in
     - 8
     - unused in the RTL, chains 8 to 15 after stitching
   * - ``scan_out``
     - out
     - 8
     - tied low in the RTL
   * - ``smp_valid``
     - in
     - 1
     - one filtered sample this cycle
   * - ``smp_plane``
     - in
     - 2
     - 0 Y, 1 Cb, 2 Cr
   * - ``smp_src``
     - in
     - 10
     - source sample
   * - ``smp_den``
     - in
     - 10
     - denoised sample
   * - ``smp_sob``
     - in
     - 1
     - first sample of a block
   * - ``smp_eof``
     - in
     - 1
     - last sample of a frame
   * - ``cfg_wr``
     - in
     - 1
     - register write strobe
   * - ``cfg_rd``
     - in
     - 1
     - register read strobe
   * - ``cfg_addr``
     - in
     - 7
     - word offset from byte address 0x200
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid two cycles after ``cfg_rd`` (the request is registered at the
       boundary) and held until the next read
   * - ``grain_done``
     - out
     - 1
     - one-cycle pulse when a frame's results are published

The filter sends, for each pixel of a block in raster order, its luma sample and then
its chroma sample. The chroma of an even pixel x is Cb at chroma column x / 2, and that of
an odd pixel is Cr at chroma column (x - 1) / 2. A block is exactly 2,048 samples.
``smp_valid`` may have gaps, but the order never changes. ``N_LANES`` (8) is the only
parameter.

Streams
=======

Block and denoised beats
------------------------

A beat on ``blk_data`` or ``dn_data`` carries one pixel.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - luma
     - Y of the pixel
   * - [19:10]
     - chroma
     - Cb on even pixels, Cr on odd pixels
   * - [20]
     - flags[0] SOF
     - first pixel of a frame
   * - [21]
     - flags[1] EOF
     - last pixel of a frame
   * - [22]
     - flags[2] SOB
     - first pixel of a block
   * - [23]
     - flags[3] EOS
     - last pixel of a strip (x = 31 in rows 7, 15, 23 and 31)
   * - [31:24]
     - flags[11:4]
     - reserved, ignored on input and 0 on output

A frame is W x H pixels as set in FRAME_SIZE. Blocks arrive in raster order over the
frame (block x fastest), and the pixels of a block in raster order. The denoised stream
carries the same pixels in the same order, each with the flags[3:0] of its input beat. A
beat is transferred at a rising edge of ``clk_core`` where valid and ready are both high.
The fetch stage pads a 2160-row frame to 2176 rows.

Vector beats
------------

A beat on ``mv_data`` carries the two vectors of one 8x8, in quarter-pel, each component
signed 8 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - ref0_x
   * - [15:8]
     - ref0_y
   * - [23:16]
     - ref1_x
   * - [31:24]
     - ref1_y

A block has 16 vector beats, one per 8x8 in the order v = 4 (y >> 3) + (x >> 3).
``mv_sof`` is 1 on the first vector beat of a frame and 0 on every other. The block
clamps horizontal components to [-55, 55] and vertical components to [-59, 59], which is
what its reference window can serve without stalling, and adds the number of clamped
components of each beat to CLAMP_COUNT.

The block takes the SOF beat and the ``mv_sof`` beat of a frame at the same rising edge,
once it has taken the EOF beat and the last vector beat of the frame before (the vectors
are counted from FRAME_SIZE) and both start beats wait at its ports. ``blk_ready`` and
``mv_ready`` are low while a start beat waits and rise together for one cycle. The block
queues up to 32 vector beats ahead of its predictions. While that queue has room, the
start beats are taken exactly 2 cycles after the later of them is first offered, which is
3 cycles after the later end beat when both sources offer the start beat in the next
cycle. The reference fetch of the frame starts with them. Every
other block beat waits for its pixel's prediction.
``blk_ready`` may stay low before the last beat of a strip until at most 3 pixels of the
strip before remain to be filtered, so while ``dn_ready`` is high the first denoised beat
of every strip leaves within 18 cycles of the accepting handshake of its last input beat.

Because the two start beats of a frame are taken at the same edge, a frame has begun on
both streams or on neither. After every core reset, whatever its cause, each stream is
discarded up to the start beat of the first frame that had begun on neither stream, so
both streams restart on the same frame. The source may therefore continue the interrupted
frame after a core reset, and must send the start beat of every frame on both streams.
While it discards, the block takes at most one beat every 3 cycles on each stream. The
source must not start the next frame before software has written the core registers
again, because a frame started earlier is processed with their reset values.

Reference frames
================

Each reference frame is stored semi-planar, a luma plane and an interleaved CbCr plane,
with six 10-bit samples in a 64-bit word (sample j in bits [10j+9:10j], bits [63:60]
zero). Row yy of a plane starts at its base plus yy x REF_STRIDE.

* Luma sample (xx, yy) is in the word at LUMA_BASE + yy STRIDE + 8 floor(xx / 6), slot
  xx mod 6.
* The chroma plane interleaves Cb and Cr. Chroma sample cx of a plane has index
  i = 2 cx + (1 for Cr), and lies in the word at CHROMA_BASE + yy STRIDE + 8 floor(i / 6),
  slot i mod 6.

Both planes have W samples a row and H rows. The stride is shared by both planes and both
references and is a multiple of 32 bytes, and so are the base addresses. Reads are whole
32-byte beats. The block never reads a beat that holds no word of columns 0 to
ceil(W / 6) - 1 or lies outside rows 0 to H - 1 of a plane, but the last beat of a row may
hold up to three words beyond column ceil(W / 6) - 1.

AXI read master
===============

The block is a read-only AXI4 master with the AR and R channels only.

* Every burst is INCR with 256-bit (32-byte) beats on ID 0. ARSIZE (5), ARBURST (INCR)
  and ARID (0) are not ports and are tied by the interconnect.
* ``axi_araddr`` is a byte address aligned to 32 bytes, and ``axi_arlen`` is the number of
  beats minus one. A burst is at most 5 beats and never crosses a 4 KB boundary, since
  the block splits it there.
* Up to 32 bursts are outstanding. Read data returns in order on the one ID.
* Once ``axi_arvalid`` is high it stays high with the same address and length until
  ``axi_arready``.
* ``axi_rready`` may be low while the window writer is full.
* A nonzero ``axi_rresp`` on any beat except those dropped after a core reset is a read
  error. It sets CORE_STATUS.AXI_ERROR, and the first error after a core reset raises
  IRQ_STATUS.AXI_ERROR. The data of a beat with a read error is used as it arrives, so the
  denoised output of the frames that read it is undefined.

After ``hresetn`` the port starts idle with no burst outstanding. The interconnect is
reset at the same time, so no beat of an earlier burst may arrive afterwards. After a core
reset of any other origin (``core_rst_n``, a loss of lock, PLL_RESET), the port completes
an AR handshake in progress, accepts and drops the beats of every burst still
outstanding, and issues no new AR until all have returned. CORE_STATUS.FETCH_BUSY is 1
while it drains.

AHB-Lite slave
==============

* Only 32-bit word transfers are supported. A transfer with ``ahb_hsize`` other than 2
  ends with the two-cycle ERROR response. ``ahb_haddr[1:0]`` is ignored.
* NONSEQ and SEQ transfers are served alike, and IDLE and BUSY are ignored.
* Fabric registers (0x000 to 0x0FF) answer with no wait state.
* Core and grain registers (0x100 to 0x3FF) are reached through the register bridge,
  with ``ahb_hreadyout`` low while the access crosses to ``clk_core`` and back. The
  request and the acknowledge each pass a two-flop synchronizer and the register access
  takes three core cycles, so an access lasts about nine ``hclk`` cycles (estimate).
* A core or grain access ends with the two-cycle ERROR response when the core is in
  reset or PLL_RESET is set as it arrives, and when a core reset begins while it waits.
  An access refused as it arrives takes two wait states and then the ERROR response. A
  core reset that begins in the last three ``hclk`` cycles of an access, after the
  register access, may let it end OKAY. A read then returns the value from before the
  reset, and a write is undone by it.
* Unmapped addresses read 0 and ignore writes, with an OKAY response. Addresses 0x400 to
  0xFFF answer with no wait state, whatever the state of the core. Unmapped words in
  0x100 to 0x3FF take the bridge's wait states and are refused like other core addresses
  while the core is in reset. Writes to read-only registers are ignored.
* The fabric reset ends on the second ``hclk`` rising edge after ``hresetn`` rises, when
  its synchronizer releases. The first transfer may have its address phase in the cycle
  after that edge and is served normally. An address phase in the two cycles before it
  is not seen by the slave, so the bus master must not start one there.

Registers
=========

Fabric registers (``hclk``)
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 9 15 9 52 15

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:0] 0x4D435446
     - 0x4D435446
   * - 0x004
     - PLL_CTRL
     - RW
     - [11:0] PLL_CODE, [16] PLL_RESET
     - 0x00000088
   * - 0x008
     - PLL_STATUS
     - RO
     - [0] LOCK, [1] CORE_IN_RESET
     - 0x00000002
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - [0] FRAME_DONE, [1] AXI_ERROR, [2] CORE_RESET, [3] LOCK_LOST
     - 0x00000004
   * - 0x010
     - IRQ_ENABLE
     - RW
     - [3:0], one enable per IRQ_STATUS bit
     - 0x00000000

PLL_CODE holds the feedback divider in [5:0] and the bandwidth in [11:6], and 0x088 gives
x8. A write changes PLL_CODE only when PLL_RESET is already 1 and the write keeps it at 1,
and otherwise writes PLL_RESET alone, so the code is steady for at least one ``hclk``
cycle before the PLL reset falls. To change the code, software sets PLL_RESET, writes the
new code with PLL_RESET still set, clears PLL_RESET and waits for LOCK.

LOCK is the PLL lock after a two-flop synchronizer. CORE_IN_RESET is 1 while the fabric
sees the core in reset or PLL_RESET is set, and core accesses end with ERROR while it is
1. Its reset value holds until the PLL locks and the core reset is released.

IRQ_STATUS bits are set by events and cleared by writing 1. FRAME_DONE is set at each
publication of grain results. AXI_ERROR is set by the first read error after a core
reset. CORE_RESET is set by every core reset, whatever its cause and length, and is held
set while the core is in reset, so a write of 1 clears it only once CORE_IN_RESET reads 0.
A write of 1 whose address phase is in the first cycle after the fabric reset ends clears
it for one cycle.
LOCK_LOST is set by every loss of lock that PLL_RESET did not request, however short. The
loss sets a flop asynchronously, whose copy passes a two-flop synchronizer into ``hclk``,
so LOCK_LOST is set within three ``hclk`` cycles of the start of the loss. A loss counts
from the first ``hclk`` edge after LOCK reads 1 following the release of PLL_RESET or of
the fabric reset, and never while PLL_RESET is 1.
FRAME_DONE and AXI_ERROR come from the core as toggles through two-flop synchronizers, and
events that arrive while the fabric sees the core in reset are dropped. ``irq`` is the
registered OR of IRQ_STATUS and IRQ_ENABLE, so it follows a change one ``hclk`` cycle
later.

Core registers (``clk_core``)
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 13 19 13 38 17

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x100
     - FRAME_SIZE
     - RW
     - [12:0] width W, [28:16] height H, multiples of 32, at most 4096
     - W 3840, H 2176
   * - 0x104
     - REF_STRIDE
     - RW
     - [15:0] bytes per row
     - 0x1400
   * - 0x108
     - REF0_LUMA_BASE
     - RW
     - [31:0] byte address
     - 0
   * - 0x10C
     - REF0_CHROMA_BASE
     - RW
     - [31:0] byte address
     - 0
   * - 0x110
     - REF1_LUMA_BASE
     - RW
     - [31:0] byte address
     - 0
   * - 0x114
     - REF1_CHROMA_BASE
     - RW
     - [31:0] byte address
     - 0
   * - 0x118
     - CORE_STATUS
     - RO
     - [0] AXI_ERROR, [1] FETCH_BUSY
     - 0
   * - 0x11C
     - CLAMP_COUNT
     - RO, write clears
     - [31:0] clamped vector components
     - 0
   * - 0x140 to 0x17C
     - WEIGHT
     - RW
     - 16 words, entry 4i + k in bits [8k+6:8k] of word i
     - entry n = max(0, 64 - 2n)
   * - 0x180 to 0x1DC
     - NOISE_INV
     - RW
     - 24 words, entry 2i in [11:0] and 2i + 1 in [27:16] of word i
     - 1024

REF_STRIDE 0x1400 is 5,120 bytes, the 640 words of a 3840-sample row. CORE_STATUS.AXI_ERROR
is sticky and cleared only by a core reset. FETCH_BUSY is 1 while the fetcher has a job or
drains bursts. WEIGHT entries are 7 bits, indexed by the scaled block error, and the
filter limits them to 64. NOISE_INV entry 16 plane + bin is the reciprocal noise level of
intensity bin ``src >> 6`` of plane 0 (Y), 1 (Cb) or 2 (Cr).

Grain registers (``clk_core``, in ``u_grain``)
----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 13 17 13 40 17

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x200
     - COUNT_THRESHOLD
     - RW
     - [23:0] least sample count of a bin for a new scale point
     - 256
   * - 0x204
     - PIVOT_MIN
     - RW
     - [31:0] FP32 least pivot of the decomposition
     - 0x3F800000
   * - 0x208
     - GRAIN_STATUS
     - RO
     - [0] NO_PICK, [1] PIVOT_FAIL_Y, [2] PIVOT_FAIL_CB, [3] PIVOT_FAIL_CR, [4] BIN_KEPT,
       [8] BUSY
     - 0
   * - 0x20C
     - PICK_COUNT
     - RO
     - [31:0] picks in the last published frame
     - 0
   * - 0x210
     - SAT_COUNT
     - RO, write clears
     - [31:0] saturated residuals
     - 0
   * - 0x214
     - FRAME_COUNT
     - RO
     - [31:0] published frames
     - 0
   * - 0x240 to 0x254
     - COEF_Y
     - RO
     - 6 words, coefficient 4i + k signed in [8k+7:8k] of word i
     - 0
   * - 0x260 to 0x278
     - COEF_CB
     - RO
     - 7 words, 25 coefficients in the same packing
     - 0
   * - 0x280 to 0x298
     - COEF_CR
     - RO
     - 7 words, 25 coefficients in the same packing
     - 0
   * - 0x2A0
     - COEF_SHIFT
     - RO
     - [1:0] Y, [9:8] Cb, [17:16] Cr, each the shift minus 6
     - 0
   * - 0x2C0 to 0x2EC
     - SCALE
     - RO
     - 12 words, scale point of bin 4i + k in [8k+7:8k] of word i
     - 0

GRAIN_STATUS bits [4:0] describe the last publication, and BUSY is 1 while the solver
runs. Coefficient n of a plane belongs to window operand n, so 0 to 20 are the three rows
above, 21 to 23 the current row and 24 (chroma only) the co-located luma residual. The
seventh word of COEF_CB and COEF_CR holds coefficient 24 in [7:0] and zero above. A
coefficient is q / 2^s for the integer q read and the shift s. Bin n of SCALE is 16 plane
+ intensity bin. Every grain result changes only at a publication.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one register, memory or
port in the same cycle, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - A write to CLAMP_COUNT or SAT_COUNT in a cycle in which the counter also counts
     - The write clears the count and the events of that cycle are kept, so the counter
       restarts at the number of events in the clearing cycle. No event is lost.
   * - SAT_COUNT or CLAMP_COUNT at a publication
     - Unchanged. Only a write or a core reset clears them.
   * - A read of a counter or status bit in the cycle the core changes it
     - The order is free. The read returns the value before or after the change.
   * - A write to WEIGHT or NOISE_INV while the filter looks the table up
     - The filter uses the entry present in the cycle of its lookup, so a change takes
       effect at once, even within a strip. Software changes the tables between frames.
   * - A write to REF_STRIDE or a base address during a frame
     - These are sampled at the start of each frame's first fetch, so the new value
       applies from the next frame.
   * - A write to FRAME_SIZE during a frame
     - Not allowed. FRAME_SIZE is written between frames, after the last denoised beat of
       one frame and before the first block beat of the next, and a change within a frame
       leaves the rest of that frame undefined.
   * - A write to COUNT_THRESHOLD or PIVOT_MIN while the solver runs
     - The solver uses the value present when it reads it. Software writes them while
       GRAIN_STATUS.BUSY is 0.
   * - A fetcher write or merge read and a prediction read on one reference bank
     - The read has priority. The fetcher uses the bank in a later cycle with no read.
   * - A residual write from the selector and a window read on one residual macro
     - The read has priority. The written word waits in a register for a free cycle,
       which comes well before the next word of 16 samples is complete.
   * - The selector and the lanes on one slot
     - Cannot meet. The roles are exclusive, the selector writes only the WRITE slot,
       and a LANES slot is never written.
   * - The solver and the lanes on the covariance sums or the histogram
     - The solver starts only when the lanes are idle and no update is in flight, and
       owns both ports until it has published and cleared them. The lanes wait.
   * - Two updates of one histogram bin in consecutive cycles
     - Merged before the write, so both are counted.
   * - Two updates of one covariance word in consecutive cycles
     - Both entries of a word go in one read-modify-write, and the adder forwards its
       result to the next update of that word.
   * - A read of a grain result while the solver publishes
     - The published set changes in one cycle, so each read returns wholly the old or
       wholly the new value. A series of reads can mix two frames, so software reads the
       results after FRAME_DONE and before the next frame ends.
   * - A write of 1 to an IRQ_STATUS bit in the cycle of a new event of that bit
     - The event wins and the bit stays set.
   * - A write that sets PLL_RESET followed at once by a core access
     - The core access ends with ERROR without waiting for the core. The bus is stalled
       while a core access waits, so no fabric write can arrive during the wait.
   * - A write of a new PLL_CODE while PLL_RESET is 0, or one that clears PLL_RESET
     - Only PLL_RESET is written and the code is kept.
   * - A core reset during a core or grain access
     - The access ends with ERROR. A core reset that begins in the last three ``hclk``
       cycles of an access, after the register access, may let it end OKAY, and a read
       then returns the value from before the reset. A write that reached the register
       before the reset is undone by it, so the register holds its reset value
       afterwards.
   * - ``hresetn`` during an AHB transfer
     - The transfer is abandoned together with the bus master, which the same reset
       clears. Core registers return to their reset values as well.
   * - A frame end before the previous frame's results are published
     - Not allowed. The partition records one frame end and holds one PENDING block, so
       two such frame ends count as one and the picks of both frames go into one
       publication. The next frame must not end before the FRAME_DONE of the previous
       one. At 4K a frame lasts 19.8 million cycles, far longer than the last pick (about
       87,000 cycles) and the solver run that precede FRAME_DONE.
   * - Block or vector beats of an interrupted frame after a core reset
     - Accepted and discarded up to the start beat of the first frame that had begun on
       neither stream.
   * - Read data of bursts issued before a core reset
     - Accepted and dropped, with their responses. No new AR is issued until all have
       returned.
