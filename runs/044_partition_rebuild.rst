Partition built again from its sources
======================================

The partition was built from synthesis to GDS with ``make grain-final NUM_CORES=8`` at commit
70a051a on an empty build folder, with the flow of run 036 (commit e414e8c). The finish stage's
script differs from run 036's only in the ECO stage's clock pin move, which since commit 9bc74fb
also takes lockup latches, and the partition has none. The partition's RTL is that of the
first freeze (commit 7013bfc), unchanged by the later mends of the top's RTL.

Every stage repeated run 036's figures at the same thread count:

.. list-table::
   :header-rows: 1

   * - stage
     - run 036
     - run 044
   * - tree stage, before and after its repair (setup / hold)
     - -88.07 / -38.29, then -37.91 / +12.21 ps
     - -88.07 / -38.29, then -37.91 / +12.21 ps, 5,341 hold buffers
   * - detailed route
     - 30 iterations to 1 violation, 1 left after the hook
     - the same; 1 h 51 min with the hook (34 min), 22.4 GB
   * - ECO stage
     - before -34.4 ps on 86 end points, repaired -9.2 ps, after its route -4.1 ps on 2
       end points, hold +12.0 ps, 0 violations
     - the same; 1 h 27 min, 23.5 GB

.. code-block:: text

   route_eco: before: setup -34.4 ps, tns -871.1 ps, 86 end points; hold 8.1 ps, tns 0.0 ps, 0 end points; 9 slew pins, 0 capacitance pins
   route_eco: u_solver/res_coef\[189\]$_DFF_P_/CLK at 66.4 ps of clock slew moved from clknet_2_1_0_u_solver\/coefficient_clock to clknet_leaf_42_u_solver\/coefficient_clock, 4.9 um away
   route_eco: repaired: setup -9.2 ps, tns -9.2 ps, 1 end points; hold 15.0 ps, tns 0.0 ps, 0 end points; 0 slew pins, 0 capacitance pins
   route_eco: detailed route took 4819 s, 0 violations left, 1 before
   route_eco: after: setup -4.1 ps, tns -6.9 ps, 2 end points; hold 12.0 ps, tns 0.0 ps, 0 end points; 0 slew pins, 0 capacitance pins

The views were written from this layout (``make grain-views``, three corners side by side).

Whole sign-off run at commit 8936371 (``signoff run signoff/mctf_grain.toml -j 6 --record``,
runs/signoff.csv), with the frozen RTL of commit 03f8308 around the partition in its bench:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 244 s
   OPEN  clocks       8 of 10 items passed, 532 s
   PASS  ir           2 of 2 items passed, 746 s
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN mctf_grain (not signed off): 25 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Slack (-6.5 ps at SS on 4 end points) and clocks (u_solver/res_coef[443] at 66.0 ps of clock
slew at TT) are run 036's items and stand in their pending rows. The drop analysis now adds
3.0 mW to each of the five 256x128 memories and 0.8 mW to the 64x64, as the specification
asks: the drop reads 0.36% on VDD and 0.34% on VSS against the partition's share of 0.4%
(run 036 without those figures: 0.32% and 0.30%), and the power figure rises from 40.27 to
56.07 mW by exactly the 15.8 mW added, so the top, which takes u_grain at this run's power,
carries them too. The mutant run's survivors are those of run 036 (signoff/pending).
