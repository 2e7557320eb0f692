ECO stage in the partition's finish
===================================

The partition's finish stage now runs the same ECO stage as the top's
(flow/scripts/grain_final_pre.tcl sources flow/scripts/route_eco.tcl; commit c721330): the
extracted routed database is repaired (repair_design with a 20% margin, setup to 10 ps, hold
to 15 ps), the new and changed cells are legalized around the others, and the whole
partition is routed again from its guides. It ran on the routed partition of run 020 at six
threads, in a build folder of its own beside release 1.0's sign-off runs.

.. code-block:: text

   route_eco: before: setup -39.5 ps, tns -1150.8 ps, 96 end points; hold -24.2 ps, tns -24.2 ps, 1 end points; 13 slew pins, 0 capacitance pins
   [INFO RSZ-0038] Inserted 76 buffers in 56 nets.
   [INFO RSZ-0051] Resized 38 instances: 6 up, 0 up match, 0 down, 32 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 184 hold buffers.
   route_eco: repaired: setup -3.2 ps, tns -3.2 ps, 1 end points; hold 15.0 ps, tns 0.0 ps, 0 end points; 0 slew pins, 0 capacitance pins
   route_eco: 443 cells added, 17 resized or moved, 28 swapped in place; 940 nets changed; 0 unchanged nets without guides keep their wires
   [INFO DRT-0199]   Number of violations = 26863.
   ...
   route_eco: detailed route took 4223 s, 1 violations left, 1 before
   route_eco: after: setup -19.3 ps, tns -114.4 ps, 20 end points; hold 9.0 ps, tns 0.0 ps, 0 end points; 0 slew pins, 0 capacitance pins

The route took 28 passes and held at one marker from the 16th on; the route stage of run
020 had left one marker as well, and the stage accepts no more than it found. The finish stage took 1 h 17 min and 22.3 GB at its peak; a first start
was stopped by the kernel for memory beside the top's sign-off, since it runs with the
lowest priority to survive.

Sign-off
--------

Only the slack, clocks and electrical groups were run (``signoff run
signoff/mctf_grain.toml -j 8 --only slack,clocks,electrical``, worktree of commit c721330):

.. list-table::
   :header-rows: 1

   * - figure
     - run 020 (whole sign-off, release 1.0)
     - run 030
   * - setup at SS, func
     - -39.5 ps, 104 end points, -1.163 ns
     - -19.3 ps, 27 end points, -0.121 ns
   * - worst setup path
     - u_cov_sums/clearing to covariance macro 1's write data
     - u_solver/state[4] to u_solver/u_multiply/input_inf
   * - hold, both modes, every corner
     - -11.4 ps at SS (scan_in[0])
     - met
   * - slew over 320 ps at SS
     - 13 pins
     - none (electrical passes; its pending row is removed)
   * - clock slew at TT
     - 93.5 ps at 1 pin
     - 96.8 ps at the same pin

The other checks (routing, DRC, LVS, IR and the rest) were not run on this layout, and its
views were not written, so the top of release 1.0 still holds the partition of run 020. The
partition's new views change the top's placement stage, so the next top is built on them.
