Partition: the lane channel relieved, capture clocks delayed in the ECO stage
=============================================================================

The partition was built again from synthesis (commits c187a97 and e414e8c, eight threads) with
two changes aimed at its last misses in run 032: the route violations and the LVS short at the
spot where the window bus enters the lane channel, and setup at SS.

Cause of the route violations
-----------------------------

Read on run 032's final database: in the channel between the lane groups' regions, level with
the gap between the residual memories (x 92 to 109 um, y 85 to 95 um), the cells covered 74 to
91% of the row area, against about 50% around it. 81 of the cells in 9 x 7 um at the spot are
hold buffers, and of the hold buffers in the channel band 98 feed the scan inputs and 31 the
data inputs of the lane groups' window registers. Every detailed route of runs 012 to 032 left
its last violations there, each beside the M3 landing of a VDD or VSS via stack under the M5
straps.

Changes
-------

- Placement (flow/scripts/grain_regions.tcl, grain_place_post.tcl): a partial placement
  blockage of 70% over the channel's width, level with the residual gap (92.988 to 108.972 um,
  85.05 to 98.28 um), during global placement only. Trials of global placement alone on run
  032's pin placement (no timing or routability mode):

  .. list-table::
     :header-rows: 1

     * - rows of the channel, 3 um bands from y 85 um
       - no blockage
       - 85%
       - 70%
       - 40%
     * - cell area against row area
       - 52 to 58%
       - 43 to 46%
       - 29 to 36%
       - 6 to 11%

  The legalizer does not take such a blockage: with it in place, check_placement failed on 229
  end caps and taps beside the residual gap (DPL-0004), so it is removed after global
  placement.
- Tree stage (flow/scripts/grain_cts_post.tcl): the clock gates are balanced to the registers'
  mean with delay buffers beside any gate whose registers come more than 15 ps early
  (gate_balance.tcl, late moves off). In this run no gate was early beyond the window (the
  worst gate was 29.0 ps late), so it made no move.
- ECO stage (flow/scripts/eco_skew.tcl): capture clocks delayed at the worst setup end points
  before the repair. On run 032's final database the stage's repair read +10.5 ps with it and
  -6.5 ps without.

Run 036
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 020 (partition of runs 030 and 032)
     - run 036
   * - tree stage, before and after its repair (setup / hold at the flow's corners)
     - -148.14 / -58.00, then -23.46 / +13.48 ps
     - -88.07 / -38.29, then -37.91 / +12.21 ps
   * - tree stage hold buffers
     - 4,794
     - 5,341
   * - global route: overflow, usage
     - none, 27.42%
     - none, 27.22%
   * - global route: setup repair
     - -48.0 to -28.7 ps, 4 end points left
     - -53.9 to -41.3 ps, 48 end points left
   * - cells against row area in the channel at global route, 3 um bands from y 85 to 97 um, x 91 to 115 um
     - 11 to 91%, most of x 94 to 106 um over 65% from y 88 to 94 um
     - 7 to 72%, none over 65% from y 88 to 97 um
   * - hold buffers in 9 x 7 um at the spot (x 97 to 106, y 88 to 95 um)
     - 81
     - 53
   * - detailed route
     - not in this record
     - 30 iterations to 1 violation (1 h 20 min with the hook, 22.2 GB), a short of
       u_lanes/net7214 to VDD on M3 at (104.127, 74.233) um, beside the M3 landing of a VDD
       via stack again but outside the channel band; the hook's route of that net left 1

ECO stage (finish, eight threads, 1 h 0 min, 23.0 GB at its peak):

.. code-block:: text

   route_eco: before: setup -34.4 ps, tns -871.1 ps, 86 end points; hold 8.1 ps, tns 0.0 ps, 0 end points; 9 slew pins, 0 capacitance pins
   route_eco: 1 register clock pins moved to a tree buffer
   eco_skew: 63 of 63 registers at failing end points take a later clock
   route_eco: repaired: setup -9.2 ps, tns -9.2 ps, 1 end points; hold 15.0 ps, tns 0.0 ps, 0 end points; 0 slew pins, 0 capacitance pins
   route_eco: 500 cells added, 57 resized or moved, 22 swapped in place; 1099 nets changed; 0 unchanged nets without guides keep their wires
   route_eco: after: setup -4.1 ps, tns -6.9 ps, 2 end points; hold 12.0 ps, tns 0.0 ps, 0 end points; 0 slew pins, 0 capacitance pins

The stage's detailed route ended with no violation. The two end points left are
u_regs/pivot_min[26] (-4.1 ps), which took one buffer of the two its slack asked for because
its inputs had 18.6 ps of hold, and u_solver/u_divide/special_nan (-2.8 ps). Two earlier
starts of the finish stage were stopped after their repair, to change the step: one buffer a
register with 5 ps of hold kept beyond it (repaired -11.8 ps, eight end points: five
count_threshold registers with 15.7 to 17.6 ps of hold were left), then one buffer a register
with the hold kept met (repaired -9.5 ps: pivot_min[29] and [26], at -24.9 and -24.7 ps
before, left at -9.5 and -9.2 ps).

Whole sign-off run at commit b318ffe (``signoff run signoff/mctf_grain.toml -j 6 --record``,
runs/signoff.csv), on this layout:

.. code-block:: text

   SIGNOFF FAIL mctf_grain (not signed off): 23 passed; failed: routing, lvs, clocks; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   fail pending/*: nothing fails under the pending row mctf_grain:lvs: remove the row
   fail setup/func/SS: -0.006451 ns (at least 0), cfg_addr[1] to u_regs/pivot_min[26]$_SDFFE_PN1P_/D; 4 of 20251 endpoints miss, by 0.01115 ns in all
   fail slew/func/TT: 66.002 ps (at most 60), u_solver/res_coef[443]$_DFF_P_/CLK; 1 of 9736 pins over
   fail pending/*: nothing fails under the pending row mctf_grain:routing: remove the row

Routing and LVS fail only on their pending rows, which are removed: the layout has no routing
violation, and LVS and DRC pass. The clocks row is new: u_solver/res_coef[443] hangs on the leaf
net clknet_leaf_38 of the solver's coefficient clock, whose buffer stands at (12.4, 64.0) um
and the register at (26.5, 142.6) um; the ECO stage moves a clock pin off a branch net only.

.. list-table::
   :header-rows: 1

   * - figure
     - run 032
     - run 036
   * - setup at SS, func
     - -14.1 ps, 22 end points, -0.100 ns
     - -6.5 ps, 4 end points, -0.011 ns (the stage's own figure -4.1 ps)
   * - hold at FF
     - +8.5 ps
     - +12.6 ps
   * - routing violations, LVS
     - 4, LVS fails on one short
     - none, LVS passes
   * - clock slew at TT, worst register pin
     - 53.6 ps
     - 66.0 ps at 1 pin
   * - power, sustained workload
     - 40.24 mW
     - 40.27 mW
   * - cell area, wire
     - 8,400.25 um2, 421,148 um
     - 8,340.96 um2, 418,507 um
   * - register clock skew, port register skew, latency (scripts/targets.sh)
     - 85.6, 12.2, 434.1 ps
     - 81.7, 42.7, 423.5 ps
   * - scan shift on the final netlist (scripts/scan_shift.sh grain)
     - 9 of 9
     - 9 of 9

The port registers' spread grew from 12.2 to 42.7 ps: the ECO stage delayed the clocks of
u_regs/pivot_min and count_threshold registers, which capture from cfg_addr. Sign-off's port
skew check passes (34.2 ps at SS against 42.1 ps); the project's 30 ps skew target does not.

What stays open: setup at pivot_min[26] and u_solver/u_divide/special_nan, the one clock pin
over 60 ps, the skew targets, and the top, which must be built again on this partition.
