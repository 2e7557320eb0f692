Top tree stage: the gates balanced on the global route's wires
==============================================================

A trial on run 039's placement (scratch copy, four threads), judged at global route. Run 039's
tree, read on the global route's wires, had the registers behind 9 of reference[1]'s read gates
95 to 101 ps later against the mean than on the placement estimate that the gate balance used,
and the writer's groups 2 and 3 43 to 57 ps later (runs/039): long nets of the tree builder's
gate balancing run across the reference banks' columns, and their routed wires are far slower
than the estimate.

Change, tried in a scratch copy of the flow and not kept: after the clock wire repair, the tree stage runs pin access and a
global route, and the gate balance measures the gates on the global route's parasitics; each of
its moves is routed incrementally before it is judged (flow/scripts/top_cts_post.tcl, and the
option ::gate_balance_routed of flow/scripts/gate_balance.tcl, which the partition leaves off).
The stage's repair then runs on the placement estimate as before: on the global route's
parasitics it stopped twice on EST-0104 (inconsistent parasitics state), once straight after the
balance and once after a second global route.

.. list-table::
   :header-rows: 1

   * - figure (run 039's placement)
     - run 039 (balance on the placement estimate)
     - trial
   * - gate balance moves (early / late), gates measured
     - 56 / 26 on 78
     - 60 / 29 on 78
   * - tree stage: hold buffers, slack after its repair
     - 682, +10.92 / -17.56 ps
     - 481, +10.92 / -14.39 ps
   * - tree stage's duration
     - 20 minutes
     - 33 minutes
   * - global route: overflow, usage
     - none, 22.03%
     - none, 22.39%
   * - global route, before its repair: setup, end points
     - -161.7 ps, 903
     - -111.0 ps, 1,428
   * - global route: hold before its repair, end points, buffers
     - -91.3 ps, 1,887, 52
     - -67.9 ps, 1,123, 708
   * - after the global route stage (setup / hold)
     - +4.26 / -7.71 ps
     - +17.26 / +4.52 ps

The tree stage's database of the trial was then read as runs/037 read run 035's (a session of
its own: placement estimate with clock wires on M5, then a global route of its own): the
registers' spread was 118.3 ps on the estimate and 277.4 ps on that route (run 039: 129.0 and
210.9 ps), with reference[1]'s row[3] gates 121 to 133 ps and the writer's g_group[2].g_slot[1]
and g_group[3].g_slot[0] 74 and 89 ps later than on the estimate. The gates that the balance had
brought within about 25 ps on one global route came out far apart on another route of nearly
the same database: the stage's own repair and legalization moved cells between the two, and the
routes of the long gate-tree nets over the bank columns changed with them. The better slack
after the trial's global route stage came with 708 hold buffers, not with a tree that holds its
balance, so the change was not taken into the flow. What the two readings point to is the long
nets of the tree builder's gate balancing that cross the bank columns: their delay depends on
how the router takes them over the memories, where M4 is obstructed.
