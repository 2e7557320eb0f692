Top built from the RTL frozen at 03f8308
========================================

The top was built from synthesis (``make top-route NUM_CORES=8``, commit 8936371) on the
partition of run 044 and its views, with the bank channels of run 043 (commit 9bc74fb). The
RTL differs from run 041's in the block and vector ingresses, the strip buffers' prediction
queue and the fabric's PLL_CTRL and LOCK_LOST logic. The constraints add one bound: the PLL's
code pins at one ``hclk`` period.

Synthesis gives 74,688 cells and 21,774.2 um2 with the memories.

A trial ahead of it placed and built the tree on partition views written from run 044's
routed database before its ECO stage (``VIEWS_SOURCE=5_route``), in a separate build folder,
while the partition's ECO stage ran. It was not kept, because the final views differ from
those in their Liberty arcs and in the abstract's obstructions, which the stamps take.

.. list-table::
   :header-rows: 1

   * - stage
     - run 041 (first freeze's RTL)
     - trial (views before the ECO stage)
     - run 045
   * - tree stage, before its repair (setup / hold)
     - -133.48 / -108.68 ps
     - -189.86 / -104.11 ps
     - -107.80 / -73.25 ps
   * - tree stage: hold buffers, slack after its repair
     - 4,095, +18.36 / -11.70 ps
     - 4,245, -15.74 / -8.62 ps
     - 3,952, +23.42 / -4.10 ps
   * - global route: overflow, usage, wire length
     - none, 23.08%, 838,206 um
     - not run
     - none, 22.06%, 803,229 um
   * - global route: setup and hold before its repair
     - -133.4 ps (1,494 end points), -83.5 ps (1,423)
     - not run
     - -120.9 ps (657 end points), -45.1 ps (1,165)
   * - after the global route stage (setup / hold)
     - +20.5 / -29.64 ps
     - not run
     - +21.31 / +1.62 ps, 686 hold buffers (RSZ-0064: hold repair stopped short of its margin)

The worst setup end point before the global route stage's repair is a memory clock gate's
enable (u_predict/reference[1].u_read/row[3].column[1].u_chroma_gate), and the worst hold end
point a read stage's held word (reference 0, luma_held[28]), as in earlier runs, and neither
is in the mended logic. For the first time the stage ends with hold met at its corners.

Routing and the ECO stage
-------------------------

The detailed route ran again from the global route's database (``make top-route NUM_CORES=8``,
stamps unchanged at commit c9a9ffd), then the ECO stage (``make top-final NUM_CORES=8``).

.. list-table::
   :header-rows: 1

   * - stage
     - run 041
     - run 045
   * - detailed route: violations by iteration, duration, peak memory
     - 31,765 / 5,340 / 4,531 / 173 / 9 / 1 / 1 / 0, 77 min, 32.9 GB
     - 30,740 / 5,226 / 4,204 / 167 / 7 / 0, 97 min, 31.6 GB
   * - ECO stage before its repair (setup / hold, slew pins)
     - -20.7 ps (36 end points) / -39.9 ps (37), 35
     - -8.7 ps (5 end points) / -3.5 ps (1), 2
   * - ECO stage: register clock pins moved off branch nets, capture clocks delayed
     - not recorded here
     - 2 (79.8 and 61.8 ps of clock slew), 5 of 5 failing registers, one buffer each
   * - ECO stage repaired, on its estimate
     - +10.6 / +13.4 ps, 866 cells added
     - +9.0 / +15.0 ps, 587 cells added
   * - ECO stage's route: violations by iteration, duration
     - 84 min, 0
     - 31,079 / 5,506 / 3,855 / 152 / 9 / 1 / 1 / 0, 88 min
   * - ECO stage after its route (setup / hold)
     - -3.5 ps (1 end point) / +6.7 ps
     - -2.6 ps (1 end point) / +7.8 ps

The five registers whose capture clock the stage delayed are all reference 1's read samples
(``u_predict/reference[1].u_read/samples[156]``, ``[140]``, ``[152]``, ``[136]`` and ``[60]``), fed
from the bank macros. The end point left after the route is another of them.

Whole sign-off run
------------------

``signoff run signoff/botley_mctf.toml -j 8 --record`` at commit c9a9ffd on this database, with
the partition's whole run of commit 8936371 (run 044) beside it::

    OPEN  slack        47 of 48 items passed
          fail setup/func/SS: -0.002593 ns (at least 0), u_fetcher/u_banks/g_bank[9].u_ref_bank/
          u_macro/rd_out[32] to u_predict/reference[1].u_read/samples[122]$_DFF_P_/D;
          1 of 22964 endpoints miss
    OPEN  clocks       13 of 16 items passed
          fail port_skew/func/SS/clk_core: 0.057027 ns (at most 0.042087); 344 of 1251 port
          registers over
          fail slew/func/TT and slew/shift/TT: 109.02 ps (at most 60), u_predict/reference[0].
          u_read/row[0].column[0].luma_held[48]$_DFF_P_/CLK; 12 of 10775 pins over
    PASS  ir           4 of 4: VDD 1.1823 %, VSS 1.1501 %, VDDA 0.157 %, VSSA 0.23829 % (at most 1.6)
    OPEN  levels       0 of 1: the partition's own run says OPEN
    SIGNOFF OPEN botley_mctf (not signed off): 26 passed; open: slack, clocks, levels

Hold is met in both modes at every corner (+7.8 ps at FF in func, +3.1 ps at FF in shift), so
run 041's shift hold misses at the block ingress's beat registers are gone. Port register skew
at SS fell from 63.5 to 57.0 ps and is met at TT (40.9 ps) and FF (33.0 ps). Power is 138.88 mW,
with the partition at its own run's 56.07 mW, which holds the specification's memory figures.

The 12 clock pins over 60 ps are the whole load of one leaf net of the tree,
``clknet_3_2_0`` of reference 0's row 0 column 0 luma clock: its BUFx8 stands at (71, 89) um
and its 12 ``luma_held`` registers at x 48 to 53 um, with 20.3 fF of wire (read in OpenROAD on
the final database at TT). The ECO stage moves register clock pins only off branch nets. This
was not mended in this run.

Project checks
--------------

- ``scripts/flat_timing.sh``: func setup at SS -15.0 ps at 6 end points, five of them
  ``u_filter/u_blk_ingress/beat_data`` fed from ``blk_data`` through five hold buffers, where
  sign-off reads +6.4 ps at ``beat_data[3]``. The flat run's input budget starts from a clock
  arrival of 506.2 ps, the top's sign-off from 484.8 ps with the partition as its timing view:
  the constraints' mean arrival (``at_mean_arrival``) averages every clock pin of the linked
  design, which in the flat run includes the partition's 9,736 registers behind its own tree. Func and shift hold at FF +2.9 ps,
  shift setup met, boundary paths +62.1 ps at SS and +2.9 ps at FF.
- ``scripts/targets.sh``: 11 pass, 6 fail. Top clk_core insertion 555.6 ps, skew 163.9 ps,
  port skew 92.1 ps, between the levels 166.4 ps; SLVT 1.6% (0.9% over both levels); PLL
  halo empty; clock-out load 0.9 fF; hclk 169.1 ps and 23.0 ps; final flat utilization 58.7%.
- ``scripts/scan_shift.sh top``: 20 of 20 (chains of 1,342 and 1,341 flops at the top and 1,217
  in the partition, 10,735 and 9,736 flops on traced chains); ``scan_shift.sh grain`` on run
  044: 9 of 9.
- ``make floorplan-check`` on this placement: 0 failures, flat utilization at the start 55.7%.
- The layout picture runs/layout.png is this run's final DEF.

Hand-off
--------

``scripts/handoff.sh`` on this database and run 044's (built from commit c9a9ffd): 21 files, GDS
check pass. ``make handoff-check``::

    533 of 533 signal pins on their sides: west 69 (M4), north 305 (M5), east 34 (M4), south 125 (M5)
    port setup slack at slow is 73.7 ps; port hold slack at fast is 26.4 ps
    partition clock edge slow / typical / fast: pass, 28.49 / 14.02 / 9.41 ps against 35 / 25 / 19 ps
    liberty against flat slow: compare: pass, largest difference 19.3 ps over 3264 arcs
    liberty against flat typical: compare: pass, largest difference 15.4 ps over 3264 arcs
    liberty against flat fast: compare: pass, largest difference 14.1 ps over 3264 arcs
    handoff check: pass

The largest differences are the clock-to-output arcs of ``scan_out[8]``, ``[15]`` and ``[10]``
(view later than flat timing); setup and hold arcs differ by at most 7.6 and 8.5 ps at SS. Run
041's hand-off read 20.4 ps at SS on the same arcs and failed. ``make handoff-check-selftest``
fails the check on the abstract without ``blk_valid``, on the SS view without its setup arcs and
on a partition clock pin edge of 999 ps, as it must. Chains: 16 of 16 traced, 20,471 flops, 14
lockup latches on chains 1 to 4 (``botley_mctf_scan.txt``).
