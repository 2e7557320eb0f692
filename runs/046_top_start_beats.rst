Top built from the RTL frozen at 590316c
========================================

The block and vector ingresses counted the start beats of each stream in registers that the
AXI port's reset clears. After ``hresetn`` alone both counts read zero, so each ingress kept
the next start beat it saw. An ``hresetn`` between a frame's block SOF and its ``mv_sof``
(3 cycles when the vector source is ready, as long as it is late otherwise) then left the
vector ingress a frame behind for good: in the ``restart`` run's ``hresetn`` case on the RTL
of 6d377ed, frame C comes out filtered with B's vectors (2,653 errors, the first at
denoised beat 4096). Commit 590316c takes both start beats of a frame at the same clock
edge, each ready rising for one cycle only while both start beats wait at their port
registers, so no reset can fall between them, and drops beats one waiting beat at a time
after a core reset. The counts and the ingresses' system reset are gone. The partition's
RTL is unchanged.

The top was built again from synthesis (``make top-final NUM_CORES=8``, flow unchanged
since run 045, commit 590316c for the RTL) on the partition of run 044 and its views. Run
045's layout is not kept, and no ECO script or metal change was written for it.

Synthesis gives 74,710 cells and 21,779.6 um2 with the memories (run 045: 74,688 and
21,774.2 um2).

.. list-table::
   :header-rows: 1

   * - stage
     - run 045
     - run 046
   * - tree stage, before its repair (setup / hold)
     - -107.80 / -73.25 ps
     - -150.78 / -93.65 ps
   * - tree stage: hold buffers, slack after its repair
     - 3,952, +23.42 / -4.10 ps
     - 2,694, +7.00 / -6.03 ps
   * - global route: overflow, usage, wire length
     - none, 22.06%, 803,229 um
     - none, 22.03%, 804,199 um
   * - global route: setup and hold before its repair
     - -120.9 ps (657 end points), -45.1 ps (1,165)
     - -52.0 ps (537 end points), -26.7 ps (1,439)
   * - after the global route stage (setup / hold)
     - +21.31 / +1.62 ps, 686 hold buffers
     - +15.14 / -24.21 ps, 356 hold buffers (RSZ-0064)
   * - detailed route: violations by iteration, duration, peak memory
     - 30,740 / 5,226 / 4,204 / 167 / 7 / 0, 97 min, 31.6 GB
     - 30,708 / 5,223 / 4,006 / 196 / 17 / 7 / 7 / 0, 97 min, 32.5 GB
   * - ECO stage before its repair (setup / hold, slew pins)
     - -8.7 ps (5 end points) / -3.5 ps (1), 2
     - -42.1 ps (85 end points) / -1.4 ps (1), 1
   * - ECO stage: register clock pins moved off branch nets, capture clocks delayed
     - 2, 5 of 5 failing registers
     - 2 (``scan_lockup_2_0`` at 70.7 ps, ``u_predict/u_address/phase_v[2]`` at 70.4 ps), 83 of 84
   * - ECO stage repaired, on its estimate
     - +9.0 / +15.0 ps, 587 cells added
     - +10.1 / +7.4 ps, 665 cells added
   * - ECO stage's route: violations by iteration, duration
     - 31,079 / 5,506 / 3,855 / 152 / 9 / 1 / 1 / 0, 88 min
     - 30,882 / 5,130 / 4,065 / 224 / 9 / 1 / 1 / 0, 95 min
   * - ECO stage after its route (setup / hold)
     - -2.6 ps (1 end point) / +7.8 ps
     - +11.6 ps / -2.3 ps (11 end points)

The global route stage ended with hold missed by up to 24.2 ps at the block ingress's port
registers (``u_filter/u_blk_ingress/beat_data``), fed straight from ``blk_data``, and its
hold repair stopped there (RSZ-0064). The ECO stage, which counts the input budgets from the
registers' mean clock arrival as sign-off does (flow/scripts/port_budgets.tcl), read hold
-1.4 ps at one end point before its repair.
Its worst setup end points before the repair were the fetch writer's slot registers
(``u_fetcher/u_writer/g_group[0].g_slot[0].above_data[47]``, -42.1 ps), fed from
``axi_rdata``.

The ECO stage ended with setup met on its own extraction and hold missed by up to 2.3 ps at
11 end points, all of them the block ingress's port registers. Of the 83 registers whose capture clock it delayed, 60 are the fetch writer's slot and above
registers fed from ``axi_rdata`` and 16 the block ingress's ``beat_data`` and ``beat_valid``.

Whole sign-off run
------------------

``signoff run signoff/botley_mctf.toml -j 8 --record`` at commit 8c4e1e7 on this database, with
the partition's whole run of commit 8936371 (run 044) beside it::

    OPEN  slack        47 of 48 items passed
          fail hold/shift/FF: -0.010553 ns (at least 0), blk_data[21] to u_filter/u_blk_ingress/
          beat_data[21]$_DFF_P_/D; 25 of 22943 endpoints miss, by 0.1667 ns in all
    OPEN  clocks       13 of 16 items passed
          fail port_skew/func/SS/clk_core: 0.10366 ns (at most 0.042087), u_fetcher/u_writer/
          g_group[0].g_slot[2].above_data[28]$_DFF_P_/CLK at 0.5693, mean 0.4656; 522 of 1251
          port registers over
          (TT 0.075266 ns, 177 over; FF 0.059213 ns, 5 over)
    PASS  ir           4 of 4: VDD 1.4413 %, VSS 1.15 %, VDDA 0.157 %, VSSA 0.23829 % (at most 1.6)
    OPEN  levels       0 of 1: build/signoff/mctf_grain/report.json says OPEN, but changed since:
          rtl/botley_mctf.sv, rtl/mctf_blk_ingress.sv, rtl/mctf_filter_path.sv, rtl/mctf_mv_ingress.sv
    SIGNOFF OPEN botley_mctf (not signed off): 26 passed; open: slack, clocks, levels

Setup is met at every corner: +6.5 ps at SS (``axi_rdata[239]`` to the fetch writer's
``slot_data[47]``), +101.4 ps at TT and +147.7 ps at FF, and +1.89 ns in ``shift``. Func hold is
met at every corner, +1.6 ps at FF at ``beat_data[21]``. Clock slew passes (51.8 ps at TT), so
run 045's slow leaf net is gone. Power is 139.16 mW with the partition at its own run's
56.07 mW.

Two misses are the price of the ECO stage's capture clock step. It delayed the clocks of 76
port registers for setup, so port register skew rose from 57.0 ps at SS (run 045) to 103.7
ps and now also misses at TT and FF. The 16 of the block ingress's port registers among them
lost the same time from their input hold, which the flow repairs in func only, and hold in
``shift`` at FF misses by up to 10.6 ps there. The levels check reads the partition's run of
8936371 as older than the top-level RTL that its bench includes.

Project checks
--------------

- ``scripts/flat_timing.sh``: func setup at SS -6.7 ps at 55 end points, worst
  ``axi_rdata[239]`` to ``u_fetcher/u_writer/g_group[1].g_slot[0].slot_data[47]``. The flat run
  counts the input budget from a clock arrival of 510.5 ps, the top's sign-off from 497.3 ps,
  as in run 045 (the mean arrival of the flat run also takes the partition's registers).
  Shift hold at FF -1.9 ps at 10 end points, func hold +4.2 ps, shift setup met, boundary
  paths +49.3 ps at SS and +18.1 ps at FF.
- ``scripts/targets.sh``: 11 pass, 6 fail. Top ``clk_core`` insertion 569.3 ps, skew 162.5 ps,
  port skew 147.8 ps, between the levels 132.5 ps (arrival at ``u_grain/clk`` 169.6 ps); SLVT
  1.4% (0.8% over both levels); PLL halo empty; clock-out load 0.9 fF; ``hclk`` 160.2 ps,
  15.7 ps and 13.8 ps; final flat utilization 58.8%.
- ``scripts/scan_shift.sh top``: 20 of 20. Chains 0 to 6 hold 1,342 flops, chain 7 1,335 and
  the partition's 1,217; 10,729 and 9,736 flops on traced chains.
- ``make floorplan-check`` on this placement: 0 failures, flat utilization at the start 55.7%.
- ``scripts/four_state.sh`` at 590316c: 21 of 21.
- The layout picture runs/layout.png is this run's final DEF.

Hand-off
--------

``scripts/handoff.sh`` on this database and run 044's (built from commit 8c4e1e7): 21 files, GDS
check pass. ``make handoff-check`` fails::

    533 of 533 signal pins on their sides: west 69 (M4), north 305 (M5), east 34 (M4), south 125 (M5)
    port setup slack at slow is 71.5 ps; port hold slack at fast is 21.5 ps
    partition clock edge slow / typical / fast: pass, 28.46 / 13.91 / 9.22 ps against 35 / 25 / 19 ps
    liberty against flat slow: FAIL, compare: fail, largest difference 20.5 ps over 3264 arcs
    liberty against flat typical: compare: pass, largest difference 17.7 ps over 3264 arcs
    liberty against flat fast: compare: pass, largest difference 16.4 ps over 3264 arcs
    handoff check: fail

The largest differences are the clock-to-output arcs of the partition's ``scan_out[15]``
(20.5 ps), ``[8]`` (19.3 ps) and ``[11]`` (17.8 ps), with the view later than flat timing, as
in run 041 (20.4 ps) and run 045 (19.3 ps, a pass). Setup and hold arcs differ by at most 5.2
and 6.1 ps at SS. The cause was not read; the miss stands in pending row handoff_check.
``make handoff-check-selftest`` fails the check on the abstract without ``blk_valid``, on the SS
view without its setup arcs and on a partition clock pin edge of 999 ps, as it must. Chains:
16 of 16 traced, 20,465 flops, 18 lockup latches on chains 1 to 4 (``botley_mctf_scan.txt``).
The ``clk_core`` registers lag ``clk_core_out`` by 180.1, 136.3 and 111.7 ps at SS, TT and FF
(``botley_mctf_clocks.txt``; run 045: 163.2, 120.7 and 97.4 ps).

The partition's whole sign-off run was repeated at commit 8c4e1e7, with the top-level RTL of
590316c in its bench: SIGNOFF OPEN, 26 pass, with the same open rows as at 8936371 (setup at SS
-6.5 ps at 4 end points, one clock pin at 66.0 ps at TT). The top's levels check above ran
before it and read the older run.
