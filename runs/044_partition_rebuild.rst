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
