Top: the clock tree on the global route's wires
===============================================

Run 035 stopped after global route with -115.0 ps setup and -38.8 ps hold, where run 031 of
the same flow read +14.35 and -10.80 ps. This record reads its tree stage's database again on
both kinds of parasitics, and judges two changes to the tree stage on the same placement,
without detailed routing.

How it was read
---------------

Scratch sessions in the flow's environment (ORFS ``make run``, four threads) loaded a tree
stage's database and its constraints, read the constraints again with the tree built and
scan_en's setup paths cut as cts_post.tcl does, and timed it twice: on the placement estimate
with the tree stage's clock wire values (``set_wire_rc -clock -layer M5``, flow/scripts/cts_pre.tcl),
and after pin access and a global route with the flow's arguments and the routing blockage of
top_route_pre.tcl, on the global route's parasitics, with no repair in between. For each clock
gate, the mean clock arrival of its registers at SS less the mean of all registers was taken
on both.

Cause: long nets of the clock gates' tree
-----------------------------------------

On run 035's tree the registers' mean arrival moves from 480.3 to 500.8 ps at SS between the
two readings, and their spread from 107.8 to 145.3 ps. The move is not even: 22 of the 60
gates come out 18 to 66 ps later against the mean on the global route (worst
reference[0].u_read/row[1].column[0].u_luma_gate, +23.4 to +89.3 ps; two of the writer's
g_group[2] slots +20 and +24 ps; five of reference[1]'s eight gates of column 1 about +34 ps).

Traced on one gate of the writer (g_group[2].g_slot[2]), the whole difference sits in two
nets of the gates' own tree, which the tree builder grows from the clock gates and balances
with a chain of delay buffers:

.. list-table::
   :header-rows: 1

   * - net (run 035, tree stage)
     - pins
     - span of its pins
     - global route wire
     - its stage at SS, placement / global route
   * - delaynet_14_clk_core, end of a balancing chain
     - 10
     - 181.7 um
     - 250.8 um
     - 55.9 / 68.2 ps
   * - clknet_leaf_9_net642
     - 6
     - 73.2 um
     - 120.8 um
     - 31.8 / 50.1 ps

Both nets cross a column of the reference banks: their driver stands in one channel and some
of their loads in the next, and the banks block M1 to M4, so the crossing takes M6 over the
column or a way round it. delaynet_14 feeds eight loads across a column, among them buffers
that the gate balance (flow/scripts/gate_balance.tcl) hung there to make late gates earlier;
the last nets of three balancing chains of run 035 (delaynet_11, delaynet_14 and
delaynet_21) each feed 7 to 9 loads across a column, and 80 clock nets of that tree have at
least one load across a column from their driver. On one
reference[1] gate of the first change below, the same delaynet_14 took 327 um of wire on the
global route and its stage 151.0 ps at FF against 51.2 ps on the estimate.

Changes judged on the same placement
------------------------------------

Both were run as the tree stage of the flow on run 035's placement (the partition's views of
run 032), in scratch build folders, then read as above.

1. The gate balance takes a late gate's new feed only from a net whose buffer stands within
   50 um of the gate with no macro between them.
2. The same, and the clock nets are repaired to at most 80 um of wire (``repair_clock_nets
   -max_wire_length 80``) after the partition's clock pin is buffered and before the gate
   balance.

.. list-table::
   :header-rows: 1

   * - figure
     - run 035
     - change 1
     - change 2
   * - gate balance moves, early / late
     - 25 / 17
     - 21 / 5
     - 36 / 3
   * - tree stage hold buffers
     - 3,024
     - 2,971
     - 4,996
   * - tree stage, after its repair (setup / hold)
     - +24.54 / -5.78 ps
     - +24.54 / -5.78 ps
     - +22.83 / -6.49 ps
   * - register arrival spread, placement / global route (SS)
     - 107.8 / 145.3 ps
     - 107.8 / 160.0 ps
     - 119.3 / 143.8 ps
   * - worst gate against the mean, global route
     - 91.9 ps
     - 94.1 ps
     - 73.1 ps
   * - worst slack on the global route, no repair (setup / hold)
     - -182.6 / -75.5 ps
     - -265.4 / -105.6 ps
     - -225.9 / -46.5 ps

The first change alone made it worse: gates that no longer move stay late, and the gates that
the balance left in place moved as much on the global route as the moved ones had. The second
change halves the worst hold on the global route and lowers the worst gate offset, but all eight
reference[1] gates of column 1 still come out 31 to 33 ps later than estimated and three of
the writer's g_group[2] slots 34 to 63 ps later, and the tree stage's hold buffers rise from
3,024 to 4,996.

The second change was then taken through the flow's global route stage (its repair included,
five threads, 20 minutes against run 035's 41):

.. list-table::
   :header-rows: 1

   * - global route stage
     - run 031
     - run 035
     - change 2
   * - overflow, usage
     - none, 21.55%
     - none, 22.35%
     - none, 22.40%
   * - setup repair
     - 1,005 end points from -206.7 ps
     - 857 end points from -83.0 ps
     - 1,132 end points from -115.2 ps to +25.1 ps
   * - hold repair
     - 1,827 end points, 70 buffers
     - 2,409 end points from -92.5 ps, -38.9 ps left
     - 1,191 end points from -43.3 ps, 54 buffers, -6.8 ps left
   * - after the stage, on its parasitics (setup / hold)
     - +14.35 / -10.80 ps
     - -114.97 / -38.81 ps
     - +15.58 / -6.83 ps

The hold left is on the block input paths into u_filter/u_blk_ingress/beat_data (-6.8 ps at
beat_data[7]), which the tree stage's repair also stopped at in runs 031 and 035. Both parts
of change 2 are now in the flow (flow/scripts/gate_balance.tcl, flow/scripts/top_cts_post.tcl);
the partition runs the gate balance with early gates only, so the reach does not change it.

What stays open
---------------

The top has not been built with it past global route: that needs the partition's final views,
and the top's build from its floorplan takes longer than was left. The gates' tree still has
nets that cross bank columns (80 clock nets of run 035 had a load across a column from their
driver), and reference[1]'s column-1 gates still come out about 32 ps later on the global
route than estimated.
