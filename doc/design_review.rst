=========================
Botley-MCTF design review
=========================

The tables list the faults found by reading the plan, each with its failing case and its
fix. Rows R1 to R18 come from a first reading before any design work, and rows S1 to S6
from a second reading of the revised plan. Every fix is part of the specification. Bench
runs are named by their ``+test=`` argument of the top-level testbench
(tb/botley_mctf_tb.sv), and their results are in the README's table.

First reading
=============

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - With the vector clamp first set at 14 pixels and chroma slices of 16 columns, block
       k (vector -14 in its left 8x8) still reads chroma column c-8 in its last strip
       while block k+1 (vector +14 in its right 8x8) needs c+40 at the same ring position.
       Slice edges also split six-sample words, and a whole-word write destroys samples
       that block k still reads. Predictions go wrong, or two blocks in three stall.
     - Clamp horizontal components to 55 and vertical ones to 59 quarter-pel. Block k then
       reads luma x-15 to x+46 and chroma c-8 to c+23, and the columns fetched for block
       k+1 never overlap them. A word that holds both kept and new samples is read back in
       a free bank cycle and merged.
     - ``workload`` (neighbouring blocks with opposite extreme vectors, output against the
       model, samples_per_kcycle), ``backpressure``
   * - R2
     - serious
     - Every input registered, including the handshakes where the block sends. With
       ``dn_ready`` low for one cycle while ``dn_valid`` is high, the egress cannot see it
       at that edge and loses or repeats a beat. ``axi_arready`` fails the same way, and an
       AHB address phase cannot pull ``hreadyout`` low in the next cycle.
     - Only the ``blk_`` and ``mv_`` inputs go straight into registers. ``dn_ready`` and
       ``axi_arready`` drive the load enables of their beat registers (437 and 477 ps),
       and ``axi_rvalid`` and the AHB address phase drive decode (477 and 1225 ps).
     - ``backpressure`` (random stalls on every handshake, every beat against the model),
       AHB and AXI protocol checkers in every run
   * - R3
     - serious
     - The register bridge at a reset of one domain. After a core reset alone the toggle
       copies differ and the core replays the last write. After ``hresetn`` alone the core
       performs an access built from reset values. A core read right after software sets
       PLL_RESET enters a stopped core, and ``hreadyout`` stays low for ever.
     - Four-phase handshake in which each side acts only after it has seen the other idle
       since its own reset. The bridge treats the core as in reset while the synchronized
       core reset is asserted or PLL_RESET is set, with no delay, and a waiting access
       ends with the two-cycle ERROR response.
     - ``core_reset``, ``fabric_reset``, ``pll_program``, ``reset_phases`` (each with an
       access in the first cycle after the reset)
   * - R4
     - serious
     - ``core_rst_n`` pulses with 8 bursts outstanding on one ID. The fetcher's count is
       cleared, the old beats return first, and the window stays 8 bursts behind in every
       later frame. Dropping ``axi_arvalid`` before ``axi_arready`` also breaks AXI.
     - The AR register and the outstanding count are reset only by ``hresetn``. After a
       core reset the port completes the AR handshake, drops the outstanding beats and
       issues no AR until the count is zero.
     - ``core_reset`` (reset with up to 32 bursts outstanding, then a frame against the
       model), AXI protocol checker
   * - R5
     - serious
     - The reference cluster (two rows of 42 um macros, 88 um) stacked above a partition
       whose 256x128 macros are 84 um tall leaves about 5 um for the read stage and the
       filter in a 185 um die.
     - Three vertical bands from west to east, with the banks as four columns and one read
       channel per reference, and the partition in the south of the east band with the
       egress above it. Utilization counted flat over both levels.
     - First floorplan and global placement of both levels in CI, held by the floorplan
       check
   * - R6
     - serious
     - A 1 ns loss of lock. The reset synchronizer catches it but the core reset lasts two
       cycles, the ``hclk`` synchronizer can miss it, and the fetcher silently reads from
       reset base addresses. A core reset during a solver run closes the solver's clock
       gate before its synchronous reset acts.
     - The core reset is released only after 16 ``clk_core`` cycles with ``core_rst_n``
       high and lock present. Every core reset sets CORE_RESET through an asynchronously
       set flop and raises the interrupt. Every clock-gate enable includes the domain's
       reset.
     - ``lock_drop`` (1 ns loss, release after at least 17 cycles, registers at reset
       values), the four-state simulation. A core reset during a solver run has no run of
       its own yet.
   * - R7
     - moderate
     - With 8 bursts outstanding at a 150-cycle read latency one burst completes every 19
       cycles, against one needed every 8, so every block stalls and samples_per_kcycle
       falls to about 540.
     - Up to 32 bursts outstanding on one ID, which covers 200 cycles (168 ns). The
       bench's memory model has a 200-cycle latency.
     - ``workload`` (samples_per_kcycle)
   * - R8
     - moderate
     - A frame whose picks all have one intensity leaves most bins with a count of 0, and
       sqrt(energy / count) gives NaN scale points.
     - A bin gets a new scale point only when its count is above 0 and at least
       COUNT_THRESHOLD. Every other bin keeps its previous scale point and sets BIN_KEPT,
       and a frame with no pick keeps every scale point and sets only NO_PICK.
     - ``onebin`` (results read over AHB against the model), ``keep`` (a bin and a
       failed plane that keep their values into a second frame)
   * - R9
     - moderate
     - The 16 luma 8x8s of a flat pick fall in one bin. Back-to-back read-modify-writes on
       the two-port file read the bin before the last write lands and lose about half the
       energy and count.
     - Consecutive updates of one bin are merged before the write.
     - ``onebin`` and ``grain`` (scale points against the model), mutants on the merge
   * - R10
     - moderate
     - A chroma model has 25 taps and predicts the current sample, so its 350 entries need
       26 operands, and a 25-sample window cannot form the cross terms.
     - A 26-sample window with a 5-bit tap index.
     - ``grain``, ``onebin``, and the partition's unit test, which checks every covariance
       sum against the model
   * - R11
     - moderate
     - The PLL control register is in a scan chain, so shifting changes the code while the
       PLL runs.
     - The PLL is held in reset while ``scan_mode`` is 1. Return from scan is ``hresetn``
       and a wait for lock.
     - Scan shift simulation (PLL reset pin), ``pll_program`` (enters and leaves scan
       mode)
   * - R12
     - moderate
     - Block row 0 and block column 0 need window rows and columns outside the picture, so
       the fetcher addresses outside the frame.
     - Samples outside the picture repeat the edge sample, and the fetcher reads only the
       beats that hold words of the frame. The fetch stage pads the last half block row.
     - ``edges`` (vectors at the clamp pointing out of the picture at all four edges, a
       marker value in memory outside the planes)
   * - R13
     - moderate
     - The grid over the reference cluster. The macro Liberty charges 1.345 pJ a clock edge
       (3.2 mW a macro clocked every cycle), so 16 banks give about 2.6 W/mm2. With VDD and
       VSS sharing one 40 um bump array the estimated drop is about 2.1%, over the top's
       1.6%.
     - VDD and VSS bumps each on their own 40 um grid, pad-sized feed areas in the IR
       check, idle macro clocks gated, and the grid designed for the larger of the Liberty
       and specification figures.
     - Sign-off IR check at both levels with the bump model
   * - R14
     - moderate
     - A routing blockage over the PLL halo also blocks the PLL's own nets (``clk_out``,
       ``ref_clk``, code, reset, lock), which stay open.
     - Placement blockage on the halo, the PLL LEF obstructs its body, and a routing
       blockage on M1 to M7 leaves M4 open in front of the PLL's pins only (7 foreign nets
       crossed the halo in run 016 with the placement blockage alone); a project script
       fails if any other net has a wire in the halo.
     - Halo test of the floorplan check (blockage sampled on every layer, foreign wires),
       after placement and after routing
   * - R15
     - minor
     - The latency split looked up the noise level before the strip read that returns the
       intensity.
     - Reordered split of 16 cycles with 2 of margin.
     - ``workload`` (strip_latency_cycles at most 18)
   * - R16
     - minor
     - Holding ``blk_ready``, ``mv_ready`` and ``dn_valid`` low by the reset needs a gate
       after the register, against the rule that every output comes from a register.
     - An AND gate after each of the three registers, driven by the asynchronously
       asserted core reset, as the only exceptions. A fourth gate, on ``axi_arvalid`` from
       the AXI port reset, was added when the bench found ARVALID high during ``hresetn``
       with ``clk_core`` stopped.
     - Reset checker in every bench run, ``reset_phases``, the four-state simulation
   * - R17
     - minor
     - "Completes at once with an error" is not an AHB-Lite response.
     - The two-cycle ERROR response.
     - AHB protocol checker in every run, ``pll_program``
   * - R18
     - none
     - The cell ceilings of sign-off (52,000 and 48,000) differ from the estimates (26,000
       and 24,000).
     - No change at review. The ceilings are twice each level's estimate by intent, and
       ``N_LANES`` is set against the estimates. After the first synthesis the estimates
       were corrected to the synthesized counts (74,000 and 53,000), and the ceilings to
       148,000 and 106,000.
     - Size check of sign-off, cell count at the first synthesis

Second reading
==============

.. list-table::
   :header-rows: 1
   :widths: 5 9 27 25 18 16

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - S1
     - serious
     - The synchronous ports are budgeted against ``clk_core``, which the PLL makes inside
       the block and which leaves it nowhere. A neighbour has no clock to be synchronous
       to, so the port budgets cannot be met.
     - Output port ``clk_core_out``, tapped after the clock mux at the root of the tree.
       Neighbours are clocked from it and balanced to it.
     - Every bench run (clocked from ``clk_core_out``), ``pll_program`` (its period at x7,
       x8 and in scan mode), port timing in sign-off
     - Fixed in the constraints and the testbench, and in the top-level RTL
   * - S2
     - serious
     - ``hresetn`` alone under a running fetcher. It clears the AXI port's outstanding
       count while the core keeps fetching and the router still returns beats, which are
       then taken for new bursts and fill the window with wrong data.
     - ``hresetn`` resets the core domain as well and is asserted only together with the
       NoC router's reset. ``core_rst_n`` alone still drains.
     - ``fabric_reset`` (``hresetn`` alone in mid-traffic, then a frame against the
       model), ``reset_phases``
     - Fixed in the reset control
   * - S3
     - serious
     - The fetch schedule could not store its columns. A whole 32-column slice fetched
       during block k returns columns beyond x+78, whose ring positions (those of x-17 to
       x-1) block k still reads, and the plan had nowhere to keep them until block k
       ended.
     - During block k the fetcher fetches exactly luma x+47 to x+78 and chroma c+24 to
       c+39, one burst per row, plane and reference, split at 4 KB, and merges the words at
       either end.
     - ``workload``, ``backpressure``, ``edges``
     - Fixed in the reference fetcher
   * - S4
     - serious
     - Vectors after a reset. After a core reset in mid-frame the block ingress finds the
       next frame by its SOF flag, but the vector stream carries no frame marker, so
       vectors are paired with the wrong 8x8s from then on.
     - Input port ``mv_sof`` on the first vector of a frame. The two start beats of a
       frame are taken at the same clock edge, and after every core reset both ingresses
       discard up to the start of the first frame that had begun on neither stream.
     - Start-beat checker in every run (the two start beats at one edge, and at their
       stated cycle where the vector queue has room), ``core_reset``, ``fabric_reset``,
       ``lock_drop``, ``reset_phases`` (the rest of the interrupted frame is sent and must
       be dropped, then a frame against the model),
       ``restart`` (a reset as the vector ingress takes the next frame's first vector,
       then ``hresetn`` alone after a frame's last beat while the next frame's vectors are
       late)
     - Fixed in both ingresses
   * - S5
     - moderate
     - Sums not cleared after a reset. The covariance sums and the histogram were cleared
       only at publication, so after power-up or a core reset in mid-pick the next results
       include undefined contents or partial sums.
     - After every core reset the partition clears all sums and bins before it accepts the
       first pick.
     - The partition's unit test (memories start random), ``solver_reset``, ``keep`` (two
       frames, cleared between them)
     - Fixed in the covariance sums and the histogram
   * - S6
     - moderate
     - Covariance positions outside the block. Near the left, right and top edges of a
       block the window takes neighbours that are not in the slot, and the plan left their
       value open.
     - Only positions whose 24 causal neighbours lie inside the block's plane are
       accumulated (754 luma, 290 per chroma plane). Pass lengths stay 1,024 and 512
       cycles.
     - ``grain``, ``onebin``, and the partition's unit test
     - Fixed in the window generator
