Top on the partition of run 036: stopped after the tree stage
==============================================================

The top was built again from its floorplan on the partition of run 036 and its views (flow of
commit b318ffe, with the tree-stage changes of runs/037, eight threads). It was judged after
the tree stage and stopped there: the stage ended far from met, and the session had no time
left for the global and detailed route.

.. list-table::
   :header-rows: 1

   * - figure
     - run 035 (tree stage of 0e12f70)
     - change 2 of runs/037 (run 035's placement)
     - run 038
   * - slew repairs of the timing-driven placement
     - 1,059 nets, 4,012 buffers
     - (run 035's)
     - 1,058 nets, 4,009 buffers
   * - placement repair: setup end points, worst after
     - 1,317, -125.3 ps (u_grain/scan_en)
     - (run 035's)
     - 423, -135.0 ps (u_grain/scan_en)
   * - tree stage: leaves split, clock wire repeaters, gate balance moves (early / late)
     - 136, none, 25 / 17
     - 136, 18 in 12 nets, 36 / 3
     - 121, 11 in 10 nets, 27 / 15
   * - tree stage, before its repair (setup / hold)
     - -146.0 / -106.0 ps
     - -154.8 / -96.7 ps
     - -360.4 / -375.2 ps
   * - tree stage: hold buffers, slack after its repair
     - 3,024, +24.5 / -5.8 ps
     - 4,996, +22.8 / -6.5 ps
     - 10,050, -202.7 / -12.1 ps

Read on the stage's database with its placement estimate: the worst setup path runs from the
reference bank g_bank[1] to u_predict/reference[0].u_read/samples[44], whose capture clock
arrives at 463.6 ps at SS while the bank's clock pin gets its clock at 959.8 ps (99 ps of slew).
The bank's clock gate is fed through 22 delay buffers of the tree builder's latency balancing
(five at the root, two after clkbuf_1_0_0_net642, then delaybuf_13 to delaybuf_27 in one
chain, each about 24 ps), so the
reference banks, whose gates drive only memory clock pins and which the gate balance therefore
does not measure, clock about 500 ps after the registers that read them. The worst hold end
points are the banks' and the strip buffers' own inputs (-375.2 ps at g_bank[2]'s write enable,
-362.4 ps at g_strip[1]'s address), and the repair's 10,050 hold buffers went there and to the
paths around them. On run 035's tree stage database, read the same way, g_bank[1]'s clock pin
gets its clock at 515.0 ps at SS, behind six delay buffers (delaybuf_22 to delaybuf_26 and
delaybuf_21). Not determined in this session: why the tree builder balanced the gates' tree
with a chain of 22 on this placement.

What stays open: the top's tree stage on this placement (the bank gates' chain), then its
global and detailed route, sign-off, flat timing, targets and the hand-off. build/ holds run
038 through its tree stage.
