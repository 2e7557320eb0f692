Top clock tree steps after the tree is built
============================================

The top was built again from its floorplan (eight threads) on the partition of run 030,
whose views are now written with the edge that the top delivers at the partition's clock
pin. The clock tree stage gained the top's own steps (flow/scripts/top_cts_post.tcl, commit
00f6d5e and the two fixes that follow it), which run on placement estimates, where every
net that they change is timed again, rather than on the routed database (run 028):

.. list-table::
   :header-rows: 1

   * - step
     - script
     - cause it answers (tree of run 025, routed)
   * - register leaves that cross a bank column are split: the registers on the far side
       get a buffer of their own at their centroid, fed like the leaf buffer
     - flow/scripts/clock_leaves.tcl, before the memories and the partition join
     - all 176 register clock pins over 60 ps of clock slew at TT hung on a leaf net whose
       buffer stood across a bank column; routed round the macro, such a net had 120 to
       142 um of wire for 32 to 41 um of span
   * - the partition's clock pin is driven by a buffer at the pin, fed through a second
       buffer beside the tree buffer of the branch that it joins
     - flow/scripts/block_clock_buffer.tcl, after the memories and the partition join
     - hung on the tree's first level directly, the pin put 196 um of wire and 45 fF on
       that net (74 ps at SS for every register) and saw 274 ps of slew, which the
       partition's view, characterized with a sharp edge, cannot follow
   * - clock gates balanced to the registers' mean latency on the placement estimate:
       early gates get buffers ahead of their clock pin, late ones a buffer fed from an
       earlier net of their branch, kept only if the gate comes closer
     - flow/scripts/gate_balance.tcl, before the stage's repair
     - the tree builder balances the gates, not their registers: the writer slot gate
       g_group[1].g_slot[0] was 57 ps early on the tree's own estimate (64 port registers
       over sign-off's port skew limit)

The partition's views are written with a transition on its clock port of 35, 25 and 19 ps
at SS, TT and FF (Makefile, GRAIN_CLOCK_TRANSITION: a BUFx12 into about 20 fF from an input
edge of 40 to 80 ps, by the cell library's tables). The hand-off check now fails when flat
timing puts a slower edge than that on the pin; on the hand-off of run 027 it reads 339.4 ps
at SS (a session of scripts/handoff_arcs.tcl at 00f6d5e, stopped after that line).

First start: the clock gates' tree clustered within 60 um
---------------------------------------------------------

The first start also clustered the clock gates' own tree within 60 um in groups of four
(``-macro_clustering_max_diameter 60 -macro_clustering_size 4``), since its one-level form
in run 025 had one buffer driving nine loads over 326 um. The tree came out deeper and the
latency balancer put 55 delay buffers on it, against 21 in run 025. Before repair:

.. code-block:: text

   [INFO CTS-0037] Total number of delay buffers: 55
   worst slack max -329.92
   worst slack min -398.83
   u_fetcher/u_banks/g_bank[2].u_ref_bank/u_macro/wd_in[4] (fakeram_256x64)  935.78  536.95 -398.83 (VIOLATED)
                      898.4  898.4   clock network delay (propagated)
   ^ u_fetcher/u_banks/g_bank[4].u_ref_bank/u_macro/clk (fakeram_256x64)

The memories' clock pins came out 898 ps late at SS, against 461 ps at the registers that
capture their data. The run was stopped in the stage's repair, and the default clustering
was restored (commit 5d21d91). Since only the tree's arguments changed, the results of
synthesis, floorplan and placement were kept (their stamps were written again for the
present files).

Tree stage
----------

.. code-block:: text

   [INFO CTS-0037] Total number of delay buffers: 22
   clock_leaves: 143 leaf nets crossed a bank column, 143 channel buffers added
   worst slack max -162.52
   worst slack min -109.68
   block_clock_buffer: u_grain/clk on clkbuf_u_grain_clk_pin at the pin, fed by clkbuf_u_grain_clk_branch beside wire15676, 143.8 um apart
   gate_balance: round 1, worst gate 30.5 ps from the mean of 477.5 ps
   gate_balance: round 2, worst gate 32.0 ps from the mean of 479.1 ps
   gate_balance: round 3, worst gate 31.6 ps from the mean of 479.5 ps
   gate_balance: stage 26.2 ps, 20 early and 15 late moves on 60 gates, mean 469.8 ps before and 479.5 after
   worst slack max -136.51
   worst slack min -105.00
   [INFO RSZ-0032] Inserted 1612 hold buffers.
   worst slack max 24.59
   worst slack min -7.69

The gate balance took about 11 minutes of the stage's 14 min 36 s. The clock figures of
scripts/targets.sh on each run's 4_cts.odb with placement estimates (MCTF_TOP_ODB set,
MCTF_TOP_SPEF=none), at SS:

.. list-table::
   :header-rows: 1

   * - figure at the tree stage
     - run 025
     - run 031
   * - clk_core insertion at the top's registers
     - 602.8 ps
     - 580.4 ps
   * - skew at the top's registers
     - 191.2 ps
     - 134.2 ps
   * - skew at the top's port registers
     - 147.0 ps
     - 68.2 ps
   * - arrival at u_grain/clk
     - 177.9 ps
     - 223.1 ps
   * - between the top's registers and the partition's
     - 103.8 ps
     - 89.5 ps
   * - hold buffers inserted by the stage's repair
     - 4,869
     - 1,612
   * - slack after the stage's repair, setup / hold
     - +8.1 / -18.2 ps
     - +24.6 / -7.7 ps

At the tree stage the partition's pin is 45 ps later than in run 025 (two buffers and the
144 um between them). Its own tree starts faster from the sharp edge (31 ps at SS on the
partition alone, in the analysis behind the hand-off's pending row), so by that arithmetic,
not measured, its registers move by about 14 ps against the top's.

Global route
------------

No overflow (21.55% of the resources, 786,896 um). The stage's repair inserted 96 buffers,
resized 1,050 cells (944 VT swaps) and 70 hold buffers in 989 s; after it, on global route
estimates: setup +14.35 ps, hold -10.80 ps.

Detailed route and finish
-------------------------

The route stage converged as before (31,179, 5,319, 4,140, 177, 17 and 0 violations) in
1 h 24 min at 33.0 GB; the route stage's hook found nothing to repair. The finish stage's ECO
stage:

.. code-block:: text

   route_eco: before: setup -10.6 ps, tns -57.2 ps, 10 end points; hold -7.1 ps, tns -15.8 ps, 10 end points; 0 slew pins, 0 capacitance pins
   [INFO RSZ-0038] Inserted 23 buffers in 27 nets.
   [INFO RSZ-0051] Resized 5 instances: 1 up, 0 up match, 0 down, 4 VT
   [INFO RSZ-0032] Inserted 179 hold buffers.
   route_eco: repaired: setup 2.0 ps, tns 0.0 ps, 0 end points; hold 0.6 ps, tns 0.0 ps, 0 end points; 0 slew pins, 0 capacitance pins
   route_eco: 1055 cells added, 2 resized or moved, 4 swapped in place; 2110 nets changed; 0 unchanged nets without guides keep their wires
   [INFO DRT-0199]   Number of violations = 31404.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   route_eco: detailed route took 5414 s, 0 violations left, 0 before
   route_eco: after: setup -3.8 ps, tns -10.4 ps, 7 end points; hold -2.5 ps, tns -4.5 ps, 2 end points; 0 slew pins, 0 capacitance pins

The routed top read -10.6 ps before the ECO stage, against -228.9 ps on the tree of run 025
(runs/026), and no pin over the slew limit, against 49. The finish stage took 1 h 40 min
and 34.8 GB at its peak.

The partition's GDS
-------------------

The partition's GDS of run 030 had been merged in a build folder at another depth, where
the layer map's relative paths to the cell LEFs reached nothing: KLayout made empty cells
for every standard cell and placed flipped rows without their offset. Its first whole
sign-off run (at 5d21d91) failed drc and lvs on 137,846 cells "not at their place in the
GDS". The GDS was merged again in the build folder from the same 6_final.def (only the
merge step ran, 0 missing macros), and the second run passed drc and lvs. The top's finish
reads that GDS.

Results
-------

The first column is the whole sign-off run of run 026 (release 1.0), the second the whole
sign-off run of this layout (``signoff run signoff/botley_mctf.toml -j 8 --record`` at
commit 8e96ecf), with scripts/targets.sh, scripts/flat_timing.sh, scripts/scan_shift.sh,
scripts/four_state.sh and the floorplan check run on the final databases beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - run 026
     - run 031
   * - setup at SS, func
     - -112.3 ps, 8 end points, -0.443 ns
     - -21.3 ps, 53 end points, -0.461 ns, all from input ports (axi_rdata, blk_data, four
       ref_chroma_base registers)
   * - hold, func, every corner
     - -9.8 ps at FF (25 end points, blk_data)
     - met (+8.9 ps at FF)
   * - hold, shift
     - -22.3 ps at FF, -10.1 ps at TT
     - -2.5 ps at FF (beat_data[21], beat_valid), met at SS and TT
   * - slew over 320 ps
     - 2 pins at SS
     - none (electrical passes; its pending row is removed)
   * - clock slew at TT over 60 ps
     - 178 pins, worst 157.7 ps
     - 1 pin, 77.6 ps (reference 1's held_luma[0][0])
   * - port register skew at SS (sign-off, from the mean)
     - 85.5 ps, 196 of 1,251 over 42.1 ps
     - 88.5 ps, 133 of 1,250 over; g_group[2].g_slot[1]'s registers are the latest
   * - clk_core insertion, skew, port skew (targets)
     - 602.4, 206.4, 148.4 ps
     - 549.7, 145.2, 132.0 ps
   * - arrival at u_grain/clk; between the levels' registers (targets)
     - 142.0 ps; 92.7 ps
     - 160.6 ps; 99.2 ps
   * - flat timing: func setup SS, func hold FF, shift hold FF
     - -112.4, -4.3, -16.7 ps
     - -33.7 ps (111 end points, the same input paths), +9.1 ps, +6.9 ps
   * - static IR, VDD / VSS / VDDA / VSSA
     - 1.38, 1.52, 0.16, 0.24%
     - 1.57, 1.42, 0.16, 0.24% (1.6% allowed)
   * - power, sustained workload
     - 122.90 mW
     - 123.15 mW
   * - wire, vias, router violations
     -
     - 646,158 um, 910,298, 0
   * - final utilization (targets, reported)
     - 58.9%
     - 58.9%
   * - sign-off verdict
     - FAIL at --release; slack, clocks, electrical, levels
     - FAIL: electrical (only the stale pending row); slack, clocks and levels open; 25 pass,
       routing, DRC, LVS, IR, rtl and gatesim among them

Own checks on this layout: scan shift 9 + 20 checks pass, four-state 21 of 21, floorplan
check 0 failures, targets 12 pass and 5 fail (the clock figures above and the partition's
skew of 89.7 ps).

The partition's whole sign-off run on run 030 (at 5d21d91, with the GDS merged again):
SIGNOFF FAIL, 24 pass; routing fails on one M3 spacing violation between VDD and net9730
that the ECO stage's route kept (it accepts as many violations as the route stage left,
one); slack (-19.3 ps setup at SS) and clocks (96.8 ps at one pin at TT) open. The top's
levels check reads that run.

Causes left
-----------

- Setup and shift hold now fail only at input ports, whose budgets count from the mean
  register clock. The writer's slot g_group[2].g_slot[1] is clocked 88.5 ps after that mean
  routed, though the gate balance had it within 32 ps on the tree's estimate, and its
  above_data registers are the worst end points; the blk_data registers of u_blk_ingress
  hold the shift-hold misses, as in run 026.
- The flow's last timing (-3.8 ps after the ECO route) is 17.5 ps above sign-off's worst
  setup; the end points were not compared.
- The partition's pin now sits 99.2 ps between the levels' registers (92.7 ps before).

Hand-off: ``scripts/handoff.sh`` on this layout wrote 21 files and passed (GDS check among
them), and the owner's load in ``scripts/handoff_check.sh`` passed at both corners (533 of
533 pins on their sides, port setup +54.7 ps at SS, port hold +23.9 ps at FF). The flat
comparison had not finished when this record was written: four of the six flat sessions
had ended. Their lines for the partition's clock pin read 72.8, 68.4 and 67.1 ps at SS, TT
and FF, over the 35, 25 and 19 ps the views were written with, so the check will fail its
new clock-edge test. That test measures the slew at the loads inside the partition, after
the partition's own wire from its pin to its first buffers, while the view's budget is set
at the pin itself: the test compares two different points, which is a weakness of the
check, not a measured edge at the pin. The edge at the pin was not read out.

Not run: the flat comparison of the hand-off (above), and no second run checked that the
stages repeat.
