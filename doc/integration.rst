=============================
Botley-MCTF integration notes
=============================

Botley-MCTF is delivered as one hardened block, ``botley_mctf``, of 322.704 x 216.0 um. The
grain partition ``mctf_grain`` is hardened inside it, and the PLL ``mctf_pll`` is a black box
in its north-west corner. The block makes its own core clock from ``ref_clk`` and gives a copy
of it to its neighbours at ``clk_core_out``. These notes are for the chip team that places
the block. The ports and registers are specified in the Botley-MCTF interface, and the
floorplan, clocking and budgets are derived in the Botley-MCTF specification.

The block is not signed off. Every figure below names the run that measured it. The latest
hand-off is built from run 046, the top built from synthesis on the partition of run 044
with the RTL frozen at commit 590316c, at commit 8c4e1e7 (runs/046): the top's whole sign-off
run gives SIGNOFF OPEN with 26 checks passing, with hold in ``shift`` at FF (-10.6 ps at 25 of
the block ingress's port registers), the port register skew at every corner and the
partition's own verdict (OPEN) open. Setup is met at every corner. Release 1.0 (run 029, commit 4b7fd42) is the top of run 026 with the
partition of run 020, whose hand-off is run 027: SIGNOFF OPEN at both levels from ``make
signoff``, and SIGNOFF FAIL at both from ``signoff run --release``. Figures that name runs
016, 023, 026, 027, 041 and 045 come from earlier databases and hand-offs and have not been
measured again.

Hand-off views
==============

``make handoff`` builds both levels to their final databases and then runs
scripts/handoff.sh, which writes the folder below. ``make handoff-check`` loads the abstract
and the Liberty views in a fresh session of the kit, as the chip's owner does, and compares
every arc of the Liberty views with flat timing of the routed block.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``botley_mctf.gds``
     - the block with the partition's layout merged, the PLL and the SRAMs as empty cells
   * - ``mctf_grain.gds``
     - the partition's own layout, against which the merged copy is checked
   * - ``botley_mctf.lef``
     - abstract with the signal pins, the four supply meshes and the obstructions
   * - ``botley_mctf_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - port timing at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), both
       modes in each file
   * - ``botley_mctf_clocks.txt``
     - mean clock arrival at the block's registers after the clock's pin, per corner
   * - ``botley_mctf_scan.txt``
     - the 16 scan chains traced through both netlists
   * - ``botley_mctf.v``, ``mctf_grain.v``
     - gate-level netlists, with ``u_grain`` an instance of the partition and the PLL a
       black box
   * - ``botley_mctf.spef``, ``mctf_grain.spef``
     - extracted parasitics of each level. The kit has one set of extraction rules, so
       they serve every corner.
   * - ``botley_mctf_func.sdc``, ``_shift.sdc`` and those of ``mctf_grain``
     - constraints of both levels by mode
   * - ``mctf_pll.lef``, ``mctf_pll_ss.lib``, ``_tt.lib``, ``_ff.lib``,
       ``mctf_pll_model.v``
     - the PLL views
   * - ``manifest.txt``
     - the commit and databases the folder was written from, the result of the GDS check,
       and the size and SHA-256 of every file

The GDS is the flow's merge of the top level with the partition's GDS. The kit's cells that
both levels use are drawn twice over, on top of each other, because the merge appends the
partition's copy of each cell to the kit's (174 of the partition's 183 cells, run 023 on the
GDS of run 016). The memories have no layout in the kit, and the PLL's layout comes from the
analog team, so these four cells are empty and the chip's stream-out must replace them.

Timing model
------------

The Liberty views were measured on the routed block with its extraction, with the partition
as its own Liberty view. The constraints of each mode were read without port delays,
uncertainty, derates and driving cells, so every arc is the block's own. Inputs carry setup
and hold constraints and outputs carry delay tables over six loads from 1.44 to 46.08 fF.

The core clock's arcs are related to ``clk_core_out``, with the latency from the PLL to the
pin taken off each of them, so that the chip times the core clock's ports from the only copy
of the clock that it can see. In ``func`` the chip creates ``clk_core`` (841.75 ps) on
``u_botley/clk_core_out`` and ``hclk`` on its port. In ``shift`` the arcs are related to
``scan_clk``, and ``clk_core_out`` has a combinational arc from ``scan_clk`` (615.5 ps rising
at SS, run 023). Both modes are in one file. An analysis in ``func`` therefore leaves
``scan_clk`` undefined, and one in ``shift`` defines ``scan_clk`` alone.

By the interface every port goes straight to or from a register, apart from the four reset
gates, so no SRAM lies on a port arc. Against flat timing of the block the arcs of the top's
own ports agree within 0.9 ps at every corner (run 023). The arcs of the partition's chains,
``scan_in[15:8]`` and ``scan_out[15:8]``, inherit the error of the partition's own view,
which clocks its registers earlier than flat timing does. At SS the view is up to 36.7 ps
optimistic on the ``scan_out[15:8]`` delays and 26.1 ps on the ``scan_in[15:8]`` hold
values (21.6 and 10.6 ps at FF), so the chip must allow that much on those ports.

PLL views
=========

The block team wrote the PLL views from the analog team's figures, and sign-off uses them
in place of the PLL.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - LEF
     - Block of 28 x 24 um. Signal pins on M4 on the east edge (``ref_clk``,
       ``clk_out``, ``lock``, ``reset``, ``code[11:0]``). VDDA and VSSA as two M7 stripes
       each. M1 to M6 obstructed over the whole body, M7 apart from the supply stripes.
   * - Liberty
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C). Area 672 um2.
       ``ref_clk`` 1.2 fF, ``code`` and ``reset`` 0.6 fF each, ``clk_out`` at most 12 fF
       of load, 320 ps maximum transition. No arc reaches ``clk_out``, because the
       constraints create the core clock there. ``lock`` has one arc from ``ref_clk``
       (150 ps at SS), since the lock detector runs on the reference clock.
   * - Verilog
     - A black box for synthesis, and a simulation model in which ``clk_out`` is
       ``ref_clk`` times ``code[5:0]`` and stops in reset, and ``lock`` rises 64
       ``ref_clk`` cycles after reset falls and falls as soon as reset rises. A change of
       ``code`` in the instant that reset falls stops the simulation with an error.

Outline and pins
================

The abstract is 322.704 x 216.0 um with its origin at the lower-left corner. The pin sides
and the bump pattern below hold for the block placed upright (R0). M1 to M7 are obstructed
over the whole outline. M8 and M9 carry only the block's supply meshes, which are pins, and
are obstructed everywhere else, so no chip wire may cross the block. Each signal pin is a 0.024 x 0.084 um shape at the edge, on M4 on
the west and east edges and on M5 on the north and south edges.

The positions are the centres of the pins in run 023's abstract of the database of run 016,
measured from the south edge on the west and east sides and from the west edge on the north
and south sides. The hand-off check placed the abstract in a chip and found all 533 signal
pins on their stated sides and layers (run 023).

.. list-table::
   :header-rows: 1
   :widths: 10 8 48 22 12

   * - Side
     - Layer
     - Pins
     - Position (um)
     - Count
   * - West
     - M4
     - ``blk_data[31:0]``, ``blk_valid``, ``blk_ready``
     - 86.8 to 90.0
     - 34
   * - West
     - M4
     - ``mv_data[31:0]``, ``mv_sof``, ``mv_valid``, ``mv_ready``
     - 146.7 to 150.0
     - 35
   * - North
     - M5
     - ``ref_clk``
     - 36.0
     - 1
   * - North
     - M5
     - ``clk_core_out``
     - 49.9
     - 1
   * - North
     - M5
     - ``axi_araddr[31:0]``, ``axi_arlen[7:0]``, ``axi_arvalid``, ``axi_arready``,
       ``axi_rresp[1:0]``, ``axi_rlast``, ``axi_rvalid``, ``axi_rready``
     - 60.0 to 133.1
     - 47
   * - North
     - M5
     - ``axi_rdata[255:0]``
     - 106.2 to 133.0
     - 256
   * - East
     - M4
     - ``dn_data[31:0]``, ``dn_valid``, ``dn_ready``
     - 200.1 to 203.2
     - 34
   * - South
     - M5
     - ``ahb_*``, ``irq``, ``hclk``, ``hresetn``, ``core_rst_n``
     - 2.0 to 99.9
     - 90
   * - South
     - M5
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_mode``, ``scan_en``, ``scan_clk``
     - 105.0 to 190.0
     - 35

``ref_clk`` and ``clk_core_out`` stand just east of the PLL's halo, so that no port net
crosses it. The ``dn_`` pins stand in the top 16 um of the east edge, above the partition.

The frozen RTL asks a slightly larger outline at 53% utilization, 324.5 x 217.0 um, which is
derived in the Botley-MCTF specification (section RTL freeze). The pin sides stay as they
are.

Power
=====

Grid
----

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Layer
     - Nets
     - Shapes
   * - M9, vertical
     - VDD, VSS
     - 1.6 um straps, one of each net every 10 um (VDD from x = 5.88 um, VSS from
       x = 2.28 um), 32 of each. Block pins.
   * - M8, horizontal
     - VDD, VSS
     - 1.6 um straps at the same 10 um pitch (VDD from y = 5.88 um, VSS from y = 2.28 um).
       Block pins.
   * - M5, M6
     - VDD, VSS
     - straps at a 5.4 um pitch at the top and 2.7 um in the partition. The partition's
       M6 straps are its own pins, and the top's mesh passes over it.
   * - M1, M2
     - VDD, VSS
     - rails along the rows
   * - M8, M9
     - VDDA, VSSA
     - 1.6 um straps over the PLL from y = 186.6 um to the north edge (VDDA M9 from
       x = 4.8, 12.0, 19.2 and 26.4 um, VSSA M9 from x = 1.2, 8.4, 15.6, 22.8 and 30.0 um),
       down to the PLL's M7 pins. The digital mesh is cut out over the PLL.

The positions are the lower and left edges of the straps in run 023's abstract. VDDA and
VSSA are separate nets and are not joined to VDD and VSS inside the block.

Bumps
-----

The IR analysis assumes a bump pattern that the chip must reproduce, or the IR figures have
to be measured again. VDD bumps stand at (20 + 40 i, 20 + 40 j) um and VSS bumps at
(40 + 40 i, 40 + 40 j) um in the block's coordinates, each net on its own 40 um grid and the
two grids offset by 20 um in both directions. No digital bump stands over the PLL's corner.
Each bump is a 16 um pad that feeds the M9 straps of its net under it at three points along
each strap, 240 feed points for VDD and 223 for VSS in the top's sign-off configuration.

VDDA and VSSA come from their own bump pair over the PLL on 12 um pads, on a grid separate
from the digital one (6 VDDA and 3 VSSA feed points). The PLL draws 3 mA from VDDA, which the
drop analysis takes as 2.1 mW.

IR drop and power
-----------------

Static IR drop may be at most 2% on every net, shared as 1.6% at the top and 0.4% in the
partition, because the drops of the two levels add.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 16 40

   * - Level
     - Run
     - VDD
     - VSS
     - Note
   * - partition
     - 012
     - 0.483%
     - 0.433%
     - over the 0.4% share, at the histogram macro
   * - partition
     - 020
     - 0.33%
     - 0.34%
     - within the share, M5 grid at half pitch over the histogram
   * - top
     - 016
     - not measured
     - not measured
     - the rows beside the PLL have no rails, so neither net is in one piece
   * - partition
     - 044
     - 0.36%
     - 0.34%
     - within the share, with the specification's figures for its memories added (sign-off
       ir at commit 8936371)
   * - top
     - 046
     - 1.441%
     - 1.150%
     - within the 1.6% share, with the partition at 56.07 mW; VDDA 0.157% and VSSA 0.238% at
       the PLL (sign-off ir at commit 8c4e1e7). Both levels together: 1.80% VDD and 1.49% VSS
       against 2%
   * - chip
     -
     - not measured
     - not measured
     - needs the chip's own bumps and package

Sign-off of the top's database of run 046 gives 139.16 mW for the block with the
partition's own 56.07 mW of run 044 in it (at commits 8c4e1e7 and 8936371); the partition's
figure adds the specification's memory figures (15.8 mW) to its Liberty power. Release 1.0
read 122.90 mW and 40.19 mW (commit 4b7fd42) without them. The IR and power figures rest on the typical-only SRAM
views and the macro figures given for IR analysis, so they are estimates.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Clock
     - Frequency
     - Use
   * - ``ref_clk``
     - 148.5 MHz
     - the PLL's reference and the clock of its ``lock`` output. It must run whenever the
       PLL is released.
   * - ``clk_core_out``
     - 1.188 GHz
     - the core clock (eight times ``ref_clk``) after the clock mux at the root of the
       block's tree, for the neighbours on the ``blk_``, ``mv_``, ``axi_`` and ``dn_``
       ports. In ``shift`` it carries ``scan_clk``.
   * - ``hclk``
     - 400 MHz
     - the AHB-Lite slave and the fabric registers, asynchronous to the core clock. It
       must run while ``hresetn`` is low.
   * - ``scan_clk``
     - 200 MHz
     - every register in ``shift``

``clk_core_out`` is the only copy of the core clock outside the block. It stops while the
PLL is held in reset. The port budgets count from the mean clock arrival at the block's
registers, which lags ``clk_core_out`` by the figures below, and a neighbour must balance
its own tree from ``clk_core_out`` so that its interface registers see the clock at that
arrival. The hand-off's ``botley_mctf_clocks.txt`` holds these figures, with the lag of the
``hclk`` registers and, in ``shift``, of every register behind its clock pin.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mean register arrival after the pin (ps, run 046)
     - SS
     - TT
     - FF
   * - ``clk_core`` registers after ``clk_core_out``
     - 180.1
     - 136.3
     - 111.7
   * - ``hclk`` registers after ``hclk``
     - 121.8
     - 91.6
     - 74.3
   * - registers after ``scan_clk``, in ``shift``
     - 637.2
     - 476.5
     - 385.0

Both clock muxes are AO22 cells selected by the static ``scan_mode``. ``u_core_clock_mux``
stands just east of the PLL's halo and passes ``u_pll/clk_out`` or ``scan_clk`` into the
core tree and to ``clk_core_out``. ``u_fabric_clock_mux`` passes ``hclk`` or ``scan_clk``
into the fabric tree. In ``shift`` the fabric tree is about 450 ps shorter than the core's.

The clock trees of run 046 miss the specification's limits at the top (scripts/targets.sh).
The ``clk_core`` insertion delay is 569.3 ps against 350 ps and its skew 162.5 ps against
30 ps (run 045: 555.6 and 163.9 ps); the ``hclk`` insertion delay, 160.2 ps, and skew, 15.7
ps, are met. The lag of the ``clk_core`` registers behind ``clk_core_out`` in the table above
is about 115 ps longer than in run 041's hand-off (62.1, 44.3 and 34.4 ps); the cause has not
been read.

Resets
======

``hresetn`` resets the fabric and, through the core reset, the core. ``core_rst_n`` resets
the core alone. Both are active low, asserted asynchronously and released through two-flop
synchronizers, and each must be held low for at least 20 ns. ``hresetn`` must be asserted
only together with the NoC router's reset, because it also clears the AXI port's count of
outstanding bursts.

The start-up order is:

#. Hold ``hresetn`` and ``core_rst_n`` low for at least 20 ns, with ``hclk`` and
   ``ref_clk`` running and ``scan_mode`` low.
#. Release ``hresetn``. The fabric leaves reset on the second ``hclk`` rising edge and
   releases the PLL, which then locks. The first AHB address phase may follow in the next
   cycle.
#. Release ``core_rst_n`` at any time. The core leaves reset 16 ``clk_core`` cycles after
   lock is present and the core synchronizer has released.
#. Software polls PLL_STATUS until LOCK is 1 and CORE_IN_RESET is 0, clears
   IRQ_STATUS.CORE_RESET, writes the core registers and starts the streams at the start
   of a frame.

``core_rst_n`` may be pulsed alone at any time. The AXI port then drains the bursts still
outstanding, the stream sources may continue the interrupted frame, and the block resumes
at the start of the first frame that had begun on neither stream. The sources must not start the next frame before software has
written the core registers again, because a frame started earlier is processed with their
reset values. A loss of lock resets the core in the same way and has no minimum length.
While the core is in reset ``blk_ready``, ``mv_ready`` and ``dn_valid`` are low, and after
``hresetn`` so is ``axi_arvalid``. The AXI outputs are not otherwise held, so the NoC
router's port must stop with ``clk_core_out`` while the PLL is held in reset.

PLL programming and lock
========================

PLL_CTRL (0x004) holds the code in [11:0] and PLL_RESET in [16]. Its reset value 0x088 gives
a feedback divider of 8 in [5:0] and bandwidth 2 in [11:6]. The code can be written only
while PLL_RESET is already set, so a change takes three writes:

#. Set PLL_RESET. The core enters reset and ``clk_core`` stops.
#. Write the new code with PLL_RESET still set.
#. Clear PLL_RESET and poll PLL_STATUS until LOCK is 1 and CORE_IN_RESET is 0.

The PLL is also held in reset while the fabric is in reset and while ``scan_mode`` is high.
``lock`` passes a two-flop synchronizer into ``hclk`` for PLL_STATUS.LOCK and joins the
core reset ahead of its synchronizer. A loss of lock that PLL_RESET did not request sets a
flop asynchronously, however short, and its synchronized copy sets IRQ_STATUS.LOCK_LOST.

The PLL views give no lock time. The simulation model raises ``lock`` 64 ``ref_clk``
cycles (431 ns) after reset falls, which is a model figure, so software must poll LOCK
rather than wait a fixed time.

Scan
====

Scan is full scan in 16 chains, stitched by location after placement. ``scan_in[7:0]`` and
``scan_out[7:0]`` serve the top's chains and ``scan_in[15:8]`` and ``scan_out[15:8]`` the
partition's. The lengths were traced through the final netlists of the top (run 046) and
the partition (run 044) in the hand-off of run 046.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Chains
     - Level
     - Flops per chain
     - Lockup latches
   * - 0, 5, 6
     - top
     - 1,342
     - 0
   * - 1, 2, 3 and 4
     - top
     - 1,342
     - 6, 4, 4 and 4
   * - 7
     - top
     - 1,335
     - 0
   * - 8 to 15
     - partition
     - 1,217
     - 0

The 20,465 scan flops of both netlists all lie on the chains. Each chain starts and ends on
a flop of the core clock. A shift at 200 MHz loads the longest chain in 1,342 cycles, 6.7 us.

``scan_mode`` is static and high for the whole test. It selects ``scan_clk`` in both clock
muxes and holds the PLL in reset. ``scan_en`` is high while shifting and low for capture,
and it is also the test enable of every clock gate. To return from scan, drive
``scan_mode`` low, pulse ``hresetn`` together with the NoC router's reset, and wait for LOCK
as in the start-up order.

Where a chain steps between a core flop and a fabric flop, the two trees carry
``scan_clk`` with different delays. A lockup latch (DLLx1, named ``scan_lockup_*``) sits at
each such step, open while the launching flop's clock is low: 18 on chains 1 to 4 in run
046, and no step without one. The partition has one clock and no steps.

The register bridge's core side (``u_reg_bridge/u_core``: ``reg_addr``, ``reg_wdata``,
``reg_write`` and the request synchronizer) takes the fabric's outputs across the two trees.
A capture pulse that reaches both trees misses hold on these 42 registers, by up to 393.0 ps
at SS on the layout of run 025. Patterns must capture the fabric and the core in separate
pulses or mask these registers. The shift constraints do not time their D pins, because the
scan flops take SI while ``scan_en`` is high and the synchronizer stage is on no chain.

Port budgets
============

In ``func`` the budgets below are the external input or output delays, counted from the mean
clock arrival at the block's registers. Uncertainty is 25 ps for setup and 8 ps for hold on
every clock. In ``shift`` every functional and scan port has half a scan period, 2,500 ps,
from ``scan_clk``, and the AHB ports count from the fabric registers' copy of ``scan_clk``.
``hresetn`` and ``core_rst_n`` are asynchronous and bounded to one period of the mode's
clock.

The slack is the hand-off check's, with the chip netlist timed against the Liberty views
(run 023): setup at SS and hold at FF. On the views of run 046 the worst port slack is
+71.5 ps for setup at SS and +21.5 ps for hold at FF; the slack of each port group was not
tabulated again.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 15 15

   * - Ports
     - Clock
     - ``func`` (ps)
     - ``shift`` (ps)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``blk_data``, ``blk_valid`` (in)
     - clk_core
     - 547
     - 2,500
     - +69.6
     - +50.5
   * - ``blk_ready`` (out)
     - clk_core
     - 547
     - 2,500
     - +71.6
     - +102.6
   * - ``mv_data``, ``mv_sof``, ``mv_valid``, ``dn_ready`` (in)
     - clk_core
     - 380
     - 2,500
     - +119.1
     - +56.8
   * - ``mv_ready``, ``dn_data``, ``dn_valid`` (out)
     - clk_core
     - 380
     - 2,500
     - +89.2
     - +65.4
   * - ``axi_arready``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast``, ``axi_rvalid`` (in)
     - clk_core
     - 340
     - 2,500
     - +41.2
     - +63.3
   * - ``axi_araddr``, ``axi_arlen``, ``axi_arvalid``, ``axi_rready`` (out)
     - clk_core
     - 340
     - 2,500
     - +311.5
     - +45.3
   * - ``scan_in`` (in)
     - clk_core
     - 420
     - 2,500
     - +147.4
     - +46.5
   * - ``scan_out`` (out)
     - clk_core
     - 100
     - 2,500
     - +426.6
     - +59.9
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
       ``ahb_hwdata``, ``ahb_hready`` (in)
     - hclk
     - 1,250
     - 2,500
     - +814.2
     - +25.4
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``irq`` (out)
     - hclk
     - 1,250
     - 2,500
     - +1,043.9
     - +57.1

Ports that the interface fixes or leaves unread have no arc (``axi_araddr[4:0]``,
``axi_arlen[7:3]``, ``dn_data[31:24]``, ``blk_data[31:24]``, ``ahb_haddr[1:0]`` and
``ahb_htrans[0]``). The ``shift`` budgets were not timed at the chip.

Status
======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check (run 046's hand-off, built at commit 8c4e1e7)
     - Result
   * - GDS, the top of run 046 with the partition of run 044 merged
     - pass. The merged partition has the shapes and instances of its own GDS.
   * - abstract in a chip, every pin on its side and layer
     - pass, 533 of 533: west 69 (M4), north 305 (M5), east 34 (M4), south 125 (M5)
   * - supplies VDD, VSS, VDDA and VSSA on M8 and M9 and connected
     - pass
   * - port setup at SS, port hold at FF
     - +71.5 ps and +21.5 ps (run 045: +73.7 ps and +26.4 ps)
   * - the partition's clock edge at the top's driver of its pin
     - pass: 28.5, 13.9 and 9.2 ps at SS, TT and FF against the views' 35, 25 and 19 ps
   * - Liberty against flat timing, largest difference
     - fail against 20 ps: 20.5 ps at SS (17.7 ps at TT and 16.4 ps at FF pass) over 3,264
       arcs. The largest are the partition's scan outputs' clock-to-output arcs
       (``scan_out[15]``, ``[8]`` and ``[11]``), where the view is later than flat timing;
       setup and hold arcs differ by at most 5.2 and 6.1 ps at SS (run 045: 19.3 ps at SS,
       which passed). The cause has not been read
   * - scan chains traced
     - 16 of 16, 20,465 flops, 18 lockup latches
   * - self-test of the owner's check
     - pass on this hand-off: the check fails on the abstract without ``blk_valid``, on the
       SS view without its setup arcs and on a partition clock pin edge of 999 ps

Not run: the chip's DRC and LVS with the merged GDS, the ``shift`` port budgets at the chip
and the TT port check. The block-level misses (setup at SS, hold, clock insertion and
skew, slew, the top's grid and IR) are listed with their figures in the status table of the README.

The SRAM views have a typical corner only and are derated by 10% in every timing view. The
partition's internal setup figure (-39.5 ps in run 020, at a covariance memory's write data),
every path that starts or ends at a memory, the power and the IR figures therefore rest on
them and are estimates. The top's worst setup path (-112.3 ps in run 026) runs between two
registers, and the port arcs touch no memory.
