Own edits in the top's ECO stage (failed, reverted)
===================================================

Commit bdf7211 gave the ECO stage of the top (flow/scripts/route_eco.tcl) a hook for the
level's own edits ahead of the repair, and flow/scripts/top_eco_edits.tcl made four of them
on the routed top of run 025, the same start as run 026:

1. Register leaf nets of the clock tree that cross a bank column were split: the registers
   on the far side got a buffer of the leaf buffer's master in their own channel, fed from
   the leaf buffer's input net. All 176 register clock pins over 60 ps of slew at TT in run
   025 hang on such nets.
2. The partition's clock pin got a BUFx12 of its own beside it, against the 274 ps edge at
   that pin that the partition's view does not see (run 027).
3. A hold buffer whose driver stands across a bank column was moved beside its driver, so
   that the buffer drives the long wire, against run 026's -112.3 ps select stage (an
   AOI221x1 driving a hold buffer across the column at 347 ps of slew).
4. The core clock's 329 input ports were seen 30 ps, then 20 ps, early for hold during the
   repair (against the fast corner's reference register, which sign-off takes alone), and
   set back before the final report.

A second setup round after the hold repair was added as well. All runs used eight threads.

First try: 30 ps on the inputs, stopped after the repair
--------------------------------------------------------

With ``MCTF_ECO_STOP=repaired`` the stage stops after its repair report. The hold repair
left the blk_data inputs:

.. code-block:: text

   [INFO RSZ-0032] Inserted 845 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   route_eco: repaired: setup -15.4 ps, tns -235.3 ps, 38 end points; hold -35.3 ps, tns -756.8 ps, 25 end points; 1 slew pins, 0 capacitance pins

The path blk_data[5] to beat_data[5] had five hold buffers and the input buffer, and its
setup slack at SS was +48.6 ps: the repair stops there rather than break setup. In this
session the reference register of the input budgets (rd_addr[1] of reference 1) is clocked
at 279.3 ps at FF and 490.5 ps at SS, and beat_data[5] at 338.0 ps and 450.8 ps. The capture
register is 58.7 ps late at FF and 39.7 ps early at SS. Most of that swing is the 5% derate
on both clock paths, which share the trunk to clkbuf_0_net642_regs, with no reconvergence
credit, because an input's clock path starts at its reference register. The window at this
port therefore narrows as the insertion delay grows.

Second try: 20 ps on the inputs, routed
---------------------------------------

.. code-block:: text

   top_eco_edits: 136 of 717 leaf nets crossed a bank column; 136 channel buffers added for 749 registers
   top_eco_edits: u_grain/clk on clkbuf_u_grain_clk at 186.4, 174.7 um, fed from net15712
   top_eco_edits: 89 hold buffers moved beside drivers across a bank column
   [INFO RSZ-0038] Inserted 26 buffers in 37 nets.
   [INFO RSZ-0032] Inserted 376 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   route_eco: repaired: setup 10.4 ps, tns 0.0 ps, 0 end points; hold -22.2 ps, tns -417.3 ps, 27 end points; 1 slew pins, 0 capacitance pins
   route_eco: 1823 cells added, 96 resized or moved, 70 swapped in place; 3730 nets changed; 0 unchanged nets without guides keep their wires
   [INFO DRT-0199]   Number of violations = 31600.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   route_eco: detailed route took 5741 s, 0 violations left, 0 before
   route_eco: after: setup -553.8 ps, tns -917.8 ps, 16 end points; hold -32.7 ps, tns -645.6 ps, 47 end points; 2 slew pins, 0 capacitance pins

The finish stage took 1 h 47 min and 36.0 GB. The hold figure of the repair includes the
20 ps of the inputs; the after figures are against the constraints as written.

Cause
-----

The worst end point after the route, reference 0's horizontal[19] scan input at -553.8 ps,
is driven by hold21145 at 1,482 ps of slew. In run 026 that hold buffer stood at (74.4,
20.3) um, between its driver scan_in_buffer_1 at (108.6, 3.2) and the register at (39.5,
37.3). Edit 3 moved it beside the driver, across the column at x = 90.7 to 107.4 um, so the
BUFx2 now drives the whole wire to the register. The move looked only at the side of the
driver.

The repair did not see it either. repair_design found the same 38 slew violations and
inserted the same 26 buffers in 37 nets as in run 026, although 89 hold buffers had moved
and 749 register clock pins hung on new nets. The edits are made with odb calls, and the
nets they touch seem to keep the parasitics that were read from the extraction, so the
repair timed the old wires. This was inferred from those equal counts, not traced net by
net. The same holds for the clock: the setup misses on the writer's above_data registers
(-103.8 ps) and the hold misses on reference 1's chroma_held scan inputs (-32.7 ps) came
with the new clock nets, which the repair had timed by their old wires.

Result
------

Run 026 is better in every figure that was read, so commit 4b7fd42 put the ECO stage back
in the form of run 026, and run 026's results were restored in the build folder. Sign-off
was not run on this layout. What carries over to the next attempt:

- An edit ahead of the repair must reach the repair's parasitics: estimate the edited nets
  after the edits, or make the clock edits in the tree stage, where every net is estimated.
- A hold buffer move must look at both of its nets' spans, not only the driver's side.
- The hold window at the blk_data inputs is bounded by setup at SS on the same paths; it
  grows only with a shorter clock tree (insertion 602.4 ps against the plan's 350 ps).
