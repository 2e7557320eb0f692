Top on the partition of run 032: stopped after global route
===========================================================

The top was built again from its floorplan (commit 3910736, eight threads), since the
partition's abstract and views of run 032 differ from run 030's; the views now carry a 50 ps
edge and max_transition at SS on the partition's data inputs (runs/033). The stage results
were judged at global route, as the flow asks, and the run was stopped there: timing was far
from met.

.. list-table::
   :header-rows: 1

   * - figure
     - run 031
     - run 035
   * - slew repairs of the timing-driven placement
     - 1,024 nets, 3,957 buffers
     - 1,059 nets, 4,012 buffers
   * - tree stage: clock_leaves, gate balance
     - 143 leaves split; 20 early and 15 late moves, mean 469.8 to 479.5 ps
     - 136 leaves split; 25 early and 17 late moves, mean 470.8 to 480.4 ps
   * - tree stage: hold buffers, slack after its repair
     - 1,612, +24.6 / -7.7 ps (the repair stopped at beat_data[16])
     - 3,024, +24.5 / -5.8 ps
   * - global route: overflow, usage, wire
     - none, 21.55%
     - none, 22.35%, 813,435 um
   * - global route: setup repair
     - 1,005 end points from -206.7 ps to +24.9 ps
     - 857 end points from -83.0 ps to +25.0 ps
   * - global route: hold repair
     - 1,827 end points, 70 buffers, -10.8 ps left
     - 2,409 end points from -92.5 ps (-29.2 ns in all), 4 buffers kept, -38.9 ps left
   * - after the stage, on its parasitics (setup / hold)
     - +14.35 / -10.80 ps
     - -114.97 / -38.81 ps

The worst setup end points after the stage are the writer's g_group[2] slot registers
(slot_data[55] at -115.0 ps, above_data[55] of slot 1 at -89.4 ps), and the worst hold end
points the scan inputs of reference 1's held chroma registers (-38.8 ps) and a writer slot
register of the same group. The tree stage's hold repair went on through more end points than
in run 031, as in the trial of runs/034, and the global route's hold repair then met paths
whose setup it could not spare. The writer's g_group[2] slots are also the ones that came out
late in run 031's routed tree (port register skew 88.5 ps, signoff/pending botley_mctf:clocks).
Not examined further in this run: how the gate balance's moves on placement estimates fare on
the global route's parasitics for that group, and where the 1,412 extra hold buffers stand.
