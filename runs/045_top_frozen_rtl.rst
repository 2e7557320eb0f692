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

The detailed route started on this database; its result, the ECO stage, the sign-off and the
hand-off are still to run.
