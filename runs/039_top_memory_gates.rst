Top on the partition of run 036: memory clock gates held back from the tree builder
==================================================================================

Run 038 stopped after its tree stage at -202.7 ps with 10,050 hold buffers, because the
reference banks' and strip buffers' memory clocks came about 500 ps after the registers that
read them. This run finds the cause, changes the tree stage (commit 0f09882) and builds the
top from run 038's placement (same floorplan, partition views of run 036) to GDS, eight
threads.

Cause
-----

The tree stage holds every memory clock pin back from the tree builder, because the builder
gives memories a tree of their own, clocked well before the registers (flow/scripts/cts_pre.tcl).
Each of the 18 memory clock gates (16 reference banks, 2 strip buffers) drives only one memory
clock pin, so with the pin held back the gate's output net has no sink at all. The builder's
latency balancing then treats the gate's own tree as empty, with no insertion delay, and puts
delay buffers ahead of the gate to bring it level with the register tree's latency: 22 for
g_bank[1] in run 038. The memory's pin then joins the gate's output after the tree is built
and gets the register latency on top of that latency. In run 035 the same gate happened to sit
on a leaf net behind six buffers (515.0 ps). The gate balance did not see these gates, since it
measured a gate by its registers only.

Change (commit 0f09882)
-----------------------

- flow/scripts/top_cts_pre.tcl: a clock gate whose output drives nothing once the memories are
  held back is held back too (18 gates), and joins the register tree after it is built in the
  way the memories' own pins do (flow/scripts/cts_post.tcl: on the nearest leaf within 15 um,
  or on a buffer of its own beside it fed like that leaf).
- flow/scripts/gate_balance.tcl: with ::gate_balance_memories set (the top's tree stage), a
  gate is also measured by the memory clock pins it drives, and balanced to the registers'
  mean latency like the other gates. The partition leaves the option off, so its tree stage
  is unchanged.

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - figure
     - run 038
     - run 039
   * - memory clock gates on the tree (after the tree is built)
     - behind the builder's delay chains (22 buffers at g_bank[1])
     - 17 on a leaf net within 15 um, 1 on a buffer of its own (g_bank[5], 25.3 um)
   * - memory gates after the gate balance, against the registers' mean
     - not measured
     - on the stage's database: 15 within 11 ps; g_bank[12] +119.0, g_bank[8] +86.1 and
       g_bank[7] +67.9 ps, which had no earlier net of their branch within 50 um on their side of
       the bank columns
   * - gate balance moves (early / late), gates measured
     - 27 / 15 on 60 gates
     - 56 / 26 on 78 gates (three rounds)
   * - tree stage, before its repair (setup / hold)
     - -360.4 / -375.2 ps
     - -72.30 / -99.44 ps
   * - tree stage: hold buffers, slack after its repair
     - 10,050, -202.7 / -12.1 ps
     - 682, +10.92 / -17.56 ps

Global route
------------

No overflow (22.03% of the resources, 801,538 um). Slew repair put 226 buffers on 125 nets.
The setup repair went from -161.7 ps on 903 end points to +8.39 ps (1,346 cells resized, 118
buffers); the hold repair from -91.3 ps on 1,887 end points to -8.1 ps with 52 buffers. After
the stage: setup +4.26 ps, hold -7.71 ps (28 minutes).

The tree read on the global route's wires (a session of its own on the tree stage's database,
placement estimate with clock wires on M5, then global route): setup +2.42 and -149.94 ps, hold
-17.56 and -97.23 ps; the registers' mean latency 468.4 and 499.8 ps, their spread 129.0 and
210.9 ps. The registers behind 9 of reference[1]'s 16 read gates came out 95.4 to 100.6 ps later
against the mean than on the placement estimate, those behind the writer's groups 2 and 3 43.0
to 57.2 ps later, and 14 of the 18 memory gates 10 to 27 ps earlier. On the worst hold path (into
reference[1].u_read/row[3].column[0].chroma_held[51]) the clock arrives 129.6 ps later on the
global route's wires, 62.3 ps of it on one wire: delaynet_7_clk_core, a net of the tree
builder's gate balancing, runs from its buffer at (125.4, 116.9) um to eight sinks between
y 57.5 and 175.5 um, across the reference banks' columns, and its sink clkbuf_leaf_10_net642
lies 81 um away. Such nets are left as they are in this run: the repair at global route
absorbed them.

Detailed route
--------------

Violations after each of the six iterations: 32,177, 5,369, 4,138, 201, 13 and 0, in 1 h 19 min
(33.3 GB at most, eight threads); 657,060 um of wire and 910,141 vias. The flow's nets left with
violations after detailed route (flow/scripts/route_post.tcl) were none.

ECO stage and finish
--------------------

The ECO stage read the routed top at -10.0 ps setup (10 end points) and -8.3 ps hold (5 end
points) with 15 pins over the slew limit, moved one register clock pin (80.9 ps of clock slew) to
a tree buffer 7.2 um away, delayed the capture clock of 10 of 10 failing registers, and repaired
to +7.5 and +4.8 ps with no slew pin (714 cells added). Its route of the whole level ended with
no violation (80 minutes); on its own extraction after that route it read setup +3.2 ps and hold
+3.9 ps, no slew or capacitance pin over (85 minutes for the stage).

The partition abstract in the layout
------------------------------------

The whole sign-off run (commit 0f09882 on this layout) fails macros and lvs: the placed
mctf_grain differs in 115 shapes from the partition's LEF of run 036 (pins and obstructions), and
80 nets into the partition are open, for example cfg_wdata[0], whose pin the layout has at
y 98.592 um and the LEF at 99.264 um. The placed abstract is run 032's. The flow's synthesis
stage writes a database that holds every LEF of the floorplan stage's list, the partition's
among them, and the later stages read the abstracts from it. The stage stamps counted the
partition's LEF in the floorplan stage, so when it changed they removed the floorplan and later
stages and kept that database, made on the partition of run 032 (runs/035). Runs 038 and 039
were therefore floorplanned, placed and routed on run 032's pins, with run 036's timing views.
The timing and clock figures below use run 036's views and the top's own extraction; the pins
differ by under a micron, but the layout does not connect to run 036's partition, so it is not
a hand-off candidate, and the hand-off was not built from it. Fixed in commit 4ce2df0: the
synthesis database goes whenever the floorplan stage's inputs change
(flow/scripts/stage_stamp.py), and is made again from the kept netlist.

Sign-off and the project's checks on this layout
------------------------------------------------

Whole sign-off run of botley_mctf at commit 0f09882 (runs/signoff.csv written with --record,
8 jobs, 30 minutes): SIGNOFF FAIL, 24 checks pass; macros and lvs fail on the partition
abstract (above); slack, clocks and levels open.

.. list-table::
   :header-rows: 1

   * - figure
     - run 031 (whole sign-off run at 8e96ecf)
     - run 039 (whole sign-off run at 0f09882)
   * - setup at SS, func
     - -21.3 ps, 53 end points
     - +3.2 ps
   * - hold at FF, func / shift
     - +8.9 / -2.5 ps
     - +3.4 / -9.4 ps (3 end points, worst blk_data[20] to u_blk_ingress/beat_data[20])
   * - port register skew at SS / TT / FF
     - 88.5 / 77.8 / 73.2 ps
     - 105.3 / 85.4 / 75.0 ps (616, 522 and 486 of 1,251 port registers over 42.1 ps; worst
       u_fetcher/u_writer/g_group[2].g_slot[1].above_data[15])
   * - clock slew at TT, worst register clock pin
     - 77.6 ps (1 pin over 60 ps)
     - 41.6 ps (passes)
   * - electrical
     - passes
     - passes
   * - static IR drop VDD / VSS / VDDA / VSSA
     - 1.57 / 1.42 / 0.16 / 0.24%
     - 1.049 / 1.058 / 0.157 / 0.238%
   * - power, sustained workload
     - 123.15 mW
     - 123.79 mW
   * - DRC, routing, grid, rtl, gatesim, mutants
     - pass
     - pass

The project's own checks on run 039's final databases (partition of run 036):

- Flat timing (scripts/flat_timing.sh): func setup at SS -8.9 ps on 16 end points (-61.1 ps in
  all), the writer's slot registers fed from axi_rdata and u_blk_ingress/beat_data (worst
  g_group[0].g_slot[0].slot_data[37], -8.9 ps); func hold at FF +3.9 ps; shift setup at SS
  +1,897.1 ps; shift hold at FF +0.5 ps; worst boundary path +44.6 ps at SS and +16.5 ps at FF.
  Run 031: -33.7 ps setup on 111 end points, +9.1 and +6.9 ps hold.
- Targets (scripts/targets.sh): clk_core insertion at the top 588.0 ps (run 031: 549.7 ps), skew
  223.7 ps (145.2), port register skew 163.2 ps (132.0), between the levels 146.8 ps (99.2),
  arrival at u_grain/clk 167.4 ps; SLVT 2.4% at the top and 1.4% over both levels; hclk 148.6,
  13.8 and 8.6 ps; no cell and no foreign wire in the PLL halo; PLL clock-out load 0.9 fF; flat
  utilization 58.9% on the final layout.
- Scan shift (scripts/scan_shift.sh top): 20 of 20 checks pass on the final netlists.
- Floorplan check on the final databases: no failure.

Not run on this layout: the hand-off and the owner's check (the layout does not connect to the
partition of run 036), the partition's sign-off (its layout is unchanged since runs/036).

What stays open
---------------

The top is built again from synthesis with the stage-stamp fix, on the partition of run 036;
that build was started at the end of this session (commit 4ce2df0, eight threads) and reached
global route in it: its floorplan holds run 036's pins (cfg_wdata[0] at y 99.264 um); after the
tree stage +18.36 ps setup and -11.70 ps hold with 4,095 hold buffers (gate balance: worst gate
70.9 ps from the mean); global route with no overflow (23.08%), setup repaired from -133.4 ps on
1,494 end points to +20.5 ps, hold from -83.5 ps on 1,423 end points to -29.64 ps with 40
buffers, where the repair stopped short (RSZ-0064). It was not routed in detail.
The clock tree: the register skew on routed wires (223.7 ps) comes mostly from long nets of the
tree builder's gate balancing over the bank columns (global route section, and runs/040); the
three reference banks without an earlier tap in reach (g_bank[7], [8] and [12]) clock 68 to 119
ps after the registers on the stage's estimate.
