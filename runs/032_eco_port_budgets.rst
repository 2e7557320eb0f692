ECO stage: port budgets from the mean arrival, clock pins off branch nets
=========================================================================

Cause: the flow read the top's input paths 17 ps better than sign-off
----------------------------------------------------------------------

Run 031's ECO stage ended at -3.8 ps setup on its own extraction and sign-off read -21.3 ps,
at the same end points (the writer's above_data registers, fed from axi_rdata). The same path
was timed in scratch sessions on run 031's final database:

.. list-table::
   :header-rows: 1

   * - session (slow corner, the flow's extraction of the final database)
     - reference register's clock
     - arrival at above_data[59]
     - slack
   * - constraints read fresh, after the parasitics
     - 491.4 ps (u_core_regs/reg_rdata[30])
     - 1310.5 ps
     - -19.6 ps
   * - as the finish stage loads them: the stage's written constraints, then the
       constraints again, then the parasitics
     - 474.4 ps (the register the written constraints name)
     - 1293.5 ps
     - -2.6 ps
   * - the same, with the delays shifted by the mean arrival less the reference's
     - 452.5 ps, input delay 377.1 ps
     - 1310.5 ps at its launch (829.6 + the path)
     - -17.7 ps
   * - sign-off
     - 493.1 ps (its own choice at SS)
     - 1312.2 ps
     - -21.3 ps

The constraints give each port delay against the register nearest the mean clock arrival
(``at_mean_arrival``). The flow writes the constraints with that register named at each
stage, the finish stage loads them so, and the register had drifted: its clock came 37 ps
before the mean at the slow corner and 24 ps at the fast on the routed wires, so the flow saw
the input paths' setup 17 ps better and their hold 24 ps worse than sign-off does. That also
explains much of the hold buffering on the input paths, which then cost their setup (seven
hold buffers, 270 ps at SS, on the axi_rdata[187] path of run 031).

Change
------

In the ECO stage (flow/scripts/route_eco.tcl with flow/scripts/port_budgets.tcl, commits
e78c212 and 645a395):

- the constraints are read again after the extraction, and every port delay that names a
  reference register is shifted by the mean clock arrival less that register's arrival, at
  the slow corner for the late delays and at the fast corner for the early ones, as sign-off
  chooses its reference at each corner;
- a register clock pin over 60 ps of clock slew at the slow corner, on a net that also drives
  tree buffers, is moved to the nearest of those buffers (the partition's
  u_window_gen/delay_line[71][4], 96.8 ps at TT in run 030, hung 29 ps of wire from a level-3
  buffer of its gated tree; the top's u_predict/reference[1].u_read/held_luma[0][0], 77.6 ps
  at TT in run 031);
- the stage no longer stops when its route leaves more violations than the route stage did.

Trials of the repair only, on the route stages' databases (scratch build folders, stopped
after the repair):

.. code-block:: text

   top, run 031's route, budgets from the written constraints' register:
   route_eco: port delays of clk_core at WC shifted by 36.8 ps, the mean arrival less that of u_predict/reference[1].u_read/chroma_tag[1][5]$_DFFE_PP_/CLK
   route_eco: port delays of clk_core at BC shifted by 23.8 ps, ...
   route_eco: u_predict/reference\[1\].u_read/held_luma\[0\]\[0\]$_DFF_P_/CLK at 92.0 ps of clock slew moved from clknet_4_10__leaf_net642_regs to clknet_channel_clknet_leaf_190_net642_regs_133, 2.9 um away
   route_eco: repaired: setup 10.8 ps, tns 0.0 ps, 0 end points; hold 10.8 ps, tns 0.0 ps, 0 end points

Run 031's own repair had read +2.0 ps setup and +0.6 ps hold on the unshifted budgets. Two
other repair settings were tried on both levels and not kept: the full move sequence with
buffer removal, cloning and load splitting (the partition's incremental global route stopped
with GRT-0703; the top gave the same +10.8 ps), and a setup margin of 20 ps (partition -2.9 ps
against -3.2 ps, its worst path u_solver/state[4] to input_inf unrepaired either way; the top's
hold repair then took it from +20.3 to +3.4 ps).

First partition run: the violation nets ripped up, stopped
----------------------------------------------------------

The first start (commit e78c212) also ripped up the nets named by the ECO route's last
violations and routed them again. Its route left two M3 spacing violations on one net,
u_lanes/g_group[0].group_window[71], against the M3 landing of the VDD via stack from M2 to
M5 at (101.47, 90.45) and (101.47, 90.99) um, where runs 012, 020 and 030 had their markers
as well. Routed again, the net gave 16 violations in the first pass and held at four through
the next five (4 to 7 minutes each); the run was stopped and the step removed (commit
645a395).

Partition run 032
-----------------

The partition's finish stage ran again on the route of run 020 (commit 645a395, eight
threads; the ECO stage took 1 h 9 min and the stage 23.1 GB at its peak):

.. code-block:: text

   port_budgets: route_eco: port delays of clk_core at BC shifted by -0.4 ps, the mean arrival less that of u_solver/u_root/remainder[1]$_SDFFE_PP0N_/CLK
   port_budgets: route_eco: port delays of clk_core at WC shifted by 0.1 ps, the mean arrival less that of u_solver/u_root/remainder[1]$_SDFFE_PP0N_/CLK
   route_eco: before: setup -39.5 ps, tns -1162.2 ps, 103 end points; hold -11.8 ps, tns -11.8 ps, 1 end points; 13 slew pins, 0 capacitance pins
   route_eco: u_window_gen/delay_line\[71\]\[4\]$_DFF_P_/CLK at 107.2 ps of clock slew moved from clknet_3_0_0_u_window_gen\/gated_clk to clknet_leaf_75_u_window_gen\/gated_clk, 7.9 um away
   route_eco: repaired: setup -3.2 ps, tns -3.2 ps, 1 end points; hold 15.0 ps, tns 0.0 ps, 0 end points; 0 slew pins, 0 capacitance pins
   route_eco: 435 cells added, 19 resized or moved, 28 swapped in place; 931 nets changed; 0 unchanged nets without guides keep their wires
   route_eco: the route left more violations than the route stage did, 4 against 1
   route_eco: after: setup -14.1 ps, tns -100.4 ps, 22 end points; hold 8.5 ps, tns 0.0 ps, 0 end points; 0 slew pins, 0 capacitance pins

Read again after the extraction, the constraints chose a register 0.1 ps from the mean at the
slow corner, so the shift is nil here. The stage's last figures match sign-off's: -14.1 ps
setup at SS and +8.5 ps hold at FF at both.

Whole sign-off run at commit 645a395 (``signoff run signoff/mctf_grain.toml -j 6 --record``,
runs/signoff.csv):

.. code-block:: text

   SIGNOFF FAIL mctf_grain (not signed off): 23 passed; failed: lvs, clocks; open: routing, slack; not applicable: frozen, antenna, rebuilt, levels, goal
   fail setup/func/SS: -0.014137 ns (at least 0), u_solver/state[3]$_SDFF_PN0_/QN to u_solver/u_multiply/input_inf$_DFFE_PP_/D; 22 of 20251 endpoints miss, by 0.1004 ns in all
   fail pending/*: nothing fails under the pending row mctf_grain:clocks: remove the row
   fail rules/Short/M3: 2 in .../routing/violations.txt: VDD and net13250 at 98.728 90.450 um, VDD and net13250 at 98.728 90.990 um
   fail rules/Metal_Spacing/M3: 2 in .../routing/violations.txt: VDD and u_lanes/g_group[0].group_window[71] at 101.518 90.990 um, VSS and u_lanes/g_group[1].group_window[146] at 104.032 104.760 um
   fail shorts: 1 shorts: VDD to net13250

.. list-table::
   :header-rows: 1

   * - figure
     - run 030
     - run 032
   * - setup at SS, func
     - -19.3 ps, 27 end points, -0.121 ns
     - -14.1 ps, 22 end points, -0.100 ns
   * - hold at FF
     - +9.0 ps
     - +8.5 ps
   * - clock slew at TT, worst register pin
     - 96.8 ps at 1 pin
     - 53.6 ps, none over 60 ps (the clocks check fails only on its stale pending row, removed)
   * - routing violations, LVS
     - 1 (M3 spacing), LVS pass
     - 4 (two M3 shorts of one net to VDD, two spacings), LVS fails on the short
   * - static IR drop, VDD and VSS
     - 0.33% and 0.34%
     - 0.33% and 0.34%
   * - power, sustained workload
     - 40.24 mW
     - 40.24 mW
   * - register clock skew, port register skew (scripts/targets.sh)
     - 89.7 ps, 12.0 ps
     - 85.6 ps, 12.2 ps

Scan shift on the final netlist passes all eight chains (9 checks). The worst path is the
same as in run 030, clocked 29.9 ps against it: its launch register u_solver/state[3] sits on
the register tree at 382.7 ps and its capture register on the solver's datapath gate tree at
352.9 ps.

All four routing violations lie beside the M3 landing of a VDD or VSS via stack from M2 to M5
(VIA23 and VIA34 with a 0.09 x 0.034 um M3 pad), in the spot between the lane groups' regions
where the route stages of runs 012, 020 and 030 left theirs. On the final database, the 691
nets of the cells within 2.5 um of the four markers were ripped up and routed again (a scratch
session, four threads): the first pass stood at 3,751 violations ten minutes in, and was
stopped. The crowding of that spot is the cause; relieving it means placing the partition
again.
