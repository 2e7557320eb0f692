Runs
====

Slack is at the slow corner in ps, with placement parasitics before the clock tree and
extracted parasitics after routing. Area is the flow's design area in um2 (cells and
macros).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - 001_first_synthesis
     - 4489cc2
     - both
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 21,556 top, 14,646 partition
   * - 002_partition_placement
     - 957c68a
     - partition
     - placement, timing repair
     - -144.5
     - -1,364
     - +16.8
     - not routed
     - not routed
     - 15,045
   * - 003_top_floorplan
     - see record
     - top
     - floorplan, pins placed
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 53.7% flat utilization
   * - 004_top_placement
     - 54258cb
     - top
     - global placement; detailed placement stopped (DPL-0033)
     - -3014.4 (at partition pins, see record)
     - -236,159
     - -2605.4
     - not routed
     - not routed
     - 46,884
   * - 005_partition_regions
     - cd1e81d
     - partition
     - placement, timing repair
     - -3.9
     - -21
     - +17.0
     - not routed
     - not routed
     - 14,890 (63%)
   * - 006_partition_clock_tree
     - cd1e81d
     - partition
     - clock tree, timing repair
     - -2.4
     - not recorded
     - -12.5
     - not routed
     - not routed
     - not recorded
   * - 007_top_placement
     - 92eeb5f
     - top
     - placement, timing repair
     - -34.2
     - -135
     - +11.8
     - not routed
     - not routed
     - not recorded
   * - 008_partition_route
     - 6fd463e
     - partition
     - global route and repair; detailed route not finished
     - -43.2
     - -470
     - +15.0
     - 0 edges (49 before the layer adjustment)
     - not reached
     - not recorded
   * - 009_top_clock_tree
     - 25ea65f
     - top
     - clock tree and repair; global route stopped in pin access (DRT-0073)
     - -174.8
     - -331
     - -19.4
     - not reached
     - not reached
     - 89,346 cells
   * - 008_partition_route (detailed route)
     - 63a622e
     - partition
     - detailed route from the global route of run 008, eight threads; not finished in this pass
     - not timed
     - not timed
     - not timed
     - 0 edges
     - 27,436 after the first iteration, 14 from the 30th to the 42nd
     - not recorded
   * - 010_pll_pins_and_lock_bound
     - 5013eee
     - top
     - clock tree and repair; global route stopped in pin access (DRT-0073)
     - -112.6
     - -144
     - -40.2
     - not reached
     - not reached
     - not recorded
   * - 011_top_global_route
     - ff6ba4b
     - top
     - global route and repair; detailed route not finished
     - -238.3
     - -755
     - +15.0
     - 0 edges
     - not reached
     - not recorded
   * - 012_partition_final
     - cae23e6 (flow), 326b373 (sign-off)
     - partition
     - detailed route (30 iterations), GDS, views, whole sign-off run
     - -33.0
     - -412.5
     - +5.8
     - 0 edges
     - 14 (routing), 2 (drc)
     - 8,695.4 cells in a 23,593 core
   * - 013_top_route
     - cae23e6
     - top
     - detailed route (30 iterations); the hook's repair route not finished
     - +0.009
     - 0
     - +14.5
     - 0 edges
     - 15 after the last iteration, all Rect Only on M5 on two clock trunk nets
     - not recorded
   * - 014_partition_rtl_check
     - 7013bfc
     - partition
     - synthesis only (trial of the rtl check fix)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 13,921.8 synthesized
   * - 015_gatesim_random_start
     - 1023f23
     - partition
     - gate-level runs on the layout of run 012
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - unchanged
   * - 016_top_final
     - 47b456f (flow), 7e07323 (sign-off)
     - top
     - detailed route, GDS, views, whole sign-off run
     - -66.1
     - -2,076
     - -32.8 (func), -604.2 (shift)
     - 0 edges
     - 0 (routing), 0 (drc)
     - 11,720.4 cells in a 68,545 core
   * - 017_partition_closure_trial
     - 7013bfc with trial changes
     - partition
     - global route and repair
     - -28.7
     - -53.4
     - +15.0
     - 0 edges
     - not routed
     - not recorded
   * - 018_mutant_tests
     - da70945 (sign-off), 87ad1eb (unit bench)
     - both
     - RTL (benches and mutants)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - unchanged
   * - 019_ci_schedule
     - da70945 with the CI scripts of the record
     - both
     - placement (CI, three cores)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 55.7% flat utilization at the start
   * - 021_top_trial_global_route
     - 84f6d78
     - top
     - global route, timing repair (partition views of run 012)
     - not reported
     - not reported
     - -48.3
     - none
     - not routed
     - not reported
   * - 020_partition_rebuild
     - 84f6d78
     - partition
     - GDS and whole sign-off
     - -39.5
     - -1,163
     - -11.4
     - none
     - 1 left by the router, routing check clean
     - not reported
   * - 024_mutant_tests
     - da70945 (sign-off), 4871386 (unit benches)
     - both
     - RTL (unit benches and mutants)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - unchanged
   * - 022_eco_stage
     - 7ffbabe
     - partition
     - finish-stage ECO on the layout of run 020, repair and placement; detailed route of the 940 changed nets not completed (memory), one band of it kept every wire
     - -3.2 (changed nets estimated)
     - -3.2
     - +15.0 (changed nets estimated)
     - not reported
     - not routed
     - 443 buffers added
   * - 023_handoff
     - 0e2ddc8, on the databases of runs 016 and 020
     - both
     - hand-off views and the owner's check, nothing built
     - ports +41.2 at the chip
     - not timed
     - ports +25.4 at FF at the chip
     - unchanged
     - not run
     - 322.704 x 216.0 abstract
   * - 025_top_rebuild
     - 07183c0
     - top
     - GDS and whole sign-off
     - -228.9
     - -1,609
     - -13.4
     - none
     - none
     - not reported
   * - 026_top_eco
     - 8847ad9 and f8d3c9b, sign-off at 23eb2f9
     - top
     - ECO stage in the finish stage on run 025, whole detailed route, whole sign-off
     - -112.3
     - -443
     - -9.8
     - none
     - none
     - 11,054 (sign-off cell area)
   * - 027_handoff
     - 23eb2f9, on the databases of runs 026 and 020
     - both
     - hand-off views and owner's check; Liberty against flat fails on the partition's scan ports
     - ports +55.6 at SS at the chip
     - not reported
     - ports +20.6 at FF at the chip
     - unchanged
     - not run
     - 322.704 x 216.0 abstract
   * - 028_top_eco_edits
     - bdf7211, reverted in 4b7fd42
     - top
     - ECO stage with the top's own edits (leaf splits, partition clock pin buffer, hold buffer moves) on run 025's route; worse than run 026, not signed off
     - -553.8 (stage's own extraction)
     - -918
     - -32.7
     - none
     - none
     - not reported
   * - 029_release_1_0
     - 4b7fd42, on the databases of runs 026 and 020
     - both
     - release 1.0: make signoff (SIGNOFF OPEN at both levels), signoff run --release (SIGNOFF FAIL at both levels)
     - -112.3 top, -39.5 partition
     - -443 top
     - -9.8 top at FF
     - none
     - none
     - 11,054 top, 8,362.8 partition (sign-off cell area)
   * - 030_partition_eco
     - c721330
     - partition
     - ECO stage in the finish stage on run 020, whole detailed route; sign-off of slack, clocks and electrical only
     - -19.3
     - -121
     - met
     - none
     - 1 marker, as before
     - not reported
   * - 031_top_clock_tree
     - 8e96ecf
     - top
     - floorplan to GDS on the partition of run 030 with the tree steps after CTS and the ECO stage; whole sign-off run
     - -21.3
     - -461
     - -2.5 in shift at FF
     - none
     - none
     - see record
   * - 032_eco_port_budgets
     - 645a395 (first start at e78c212 stopped)
     - partition
     - ECO stage in the finish stage on run 020's route, with the port budgets from the mean arrival and the clock pin moved off a branch net; whole sign-off run
     - -14.1
     - -100
     - +8.5 at FF
     - none
     - 4 markers (two shorts to VDD), LVS fails
     - 8,400.25 (sign-off cell area)
   * - 033_handoff_edges
     - 31c6490, on the hand-off of run 031
     - top
     - hand-off check again: the clock edge read at the top's driver passes; Liberty against flat fails at 31.6 ps on the partition's scan inputs, from their data edge
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not reported
   * - 034_top_cts_budgets
     - working tree of 645a395, not kept
     - top
     - tree and global route stages with the port budgets shifted at the tree stage; stopped in global route
     - +24.3 after the tree, -67.6 in global route's repair
     - not reported
     - +0.4 after the tree (2,916 hold buffers)
     - not reached
     - not routed
     - not reported
   * - 035_top_on_partition_032
     - 3910736
     - top
     - floorplan to global route on the partition of run 032 and its new views; stopped after global route, timing far from met
     - -115.0 (global route parasitics)
     - not reported
     - -38.8
     - none (22.35%)
     - not routed
     - not reported
   * - 036_partition_channel
     - c187a97 and e414e8c
     - partition
     - synthesis to GDS with the lane channel relieved in global placement and capture clocks delayed in the ECO stage
     - -6.5 (sign-off; ECO stage -4.1)
     - -11.2
     - +12.6
     - none (27.22%)
     - none; LVS passes
     - not reported
   * - 037_top_tree_on_global_route
     - working trees of 0e12f70, kept in b318ffe
     - top
     - tree and global route stages on run 035's placement: the tree read on the global route's wires, two tree-stage changes judged
     - +15.58 after global route with both changes (run 035: -114.97)
     - 0.0
     - -6.83 (run 035: -38.81)
     - none (22.40%)
     - not routed
     - not reported
   * - 038_top_on_partition_036
     - b318ffe
     - top
     - floorplan to the tree stage on the partition of run 036; stopped after the tree stage
     - -202.7 after the tree stage's repair
     - not reported
     - -12.1 (10,050 hold buffers)
     - not routed
     - not routed
     - not reported
   * - 039_top_memory_gates
     - 0f09882
     - top
     - tree stage to GDS on run 038's placement, memory clock gates held back from the tree builder; placed on run 032's partition abstract
     - +3.2 (sign-off; ECO stage +3.2)
     - 0.0
     - -9.4 in shift at FF (func +3.4)
     - none (22.03%)
     - none; LVS 80 opens at the partition's pins (run 032's abstract against run 036's GDS)
     - not reported
   * - 040_top_gates_on_routed_wires
     - working tree of 4ce2df0, not kept
     - top
     - tree and global route stages on run 039's placement, the gates balanced on the global route's wires (trial)
     - +17.26 after global route (run 039: +4.26)
     - 0.0
     - +4.52 (708 hold buffers at global route)
     - none (22.39%)
     - not routed
     - not reported
   * - 041_top_from_synthesis
     - 7cca13b (flow of 4ce2df0)
     - top
     - synthesis to GDS on the partition of run 036; sign-off and hand-off
     - -3.5 (sign-off; ECO stage -3.5)
     - -0.003
     - -6.2 in shift at FF (func +6.7)
     - none (23.08%)
     - none; LVS and macros pass
     - not reported
   * - 042_top_branch_split
     - working tree of 7cca13b, not kept
     - top
     - tree stage on run 041's placement, tree nets split at the bank columns (trial), read on a global route
     - +15.81 after the tree stage
     - not reported
     - +1.16 (4,496 hold buffers)
     - not routed
     - not routed
     - not reported
   * - 043_top_bank_channels
     - 9bc74fb
     - top
     - floorplan to detailed route (clean after eight iterations), horizontal channels between the stacked banks
     - +24.47 after global route (run 041: +20.5)
     - 0.0
     - -0.32 after global route (run 041: -29.64)
     - none (21.60%)
     - detailed route clean; not signed off
     - not reported
   * - 044_partition_rebuild
     - 70a051a
     - partition
     - synthesis to GDS, run 036's flow on an empty build folder; views
     - -4.1 ECO stage, -6.5 sign-off (as run 036)
     - -6.9 ECO stage
     - +12.0 ECO stage, +12.6 sign-off at FF
     - none
     - none after the ECO stage's route; sign-off OPEN at 8936371
     - not reported
   * - 045_top_frozen_rtl
     - 8936371 (flow), c9a9ffd (route, ECO stage, sign-off)
     - top
     - synthesis to GDS on the partition of run 044; sign-off OPEN, hand-off
     - -2.6 ECO stage and sign-off (1 end point)
     - -2.6 ECO stage
     - +7.8 ECO stage and sign-off at FF; +3.1 in shift
     - none (22.06%)
     - none after the ECO stage's route
     - 21,774 after synthesis
   * - 046_top_start_beats
     - 590316c (RTL and flow), 8c4e1e7 (sign-off)
     - top
     - synthesis to GDS on the partition of run 044, a frame's start beats taken together; sign-off OPEN, hand-off
     - +11.6 ECO stage; +6.5 sign-off
     - 0.0 ECO stage
     - -2.3 ECO stage (11 end points); +1.6 sign-off at FF, -10.6 in shift
     - none (22.03%)
     - none after the ECO stage's route
     - 21,780 after synthesis
