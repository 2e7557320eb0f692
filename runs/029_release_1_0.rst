Release 1.0
===========

Release 1.0 is the top of run 026 (the top of run 025 after the ECO stage) with the
partition of run 020. Neither level is signed off.

How it was run
--------------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran in a checkout of commit 4b7fd42 with
nothing changed in it; its build folder held the results of runs 020 and 026. The stage
stamps of both levels read unchanged (the flow files of 4b7fd42 are those that built both
layouts), so no stage of the flow ran again; the partition's views were written again, as
the target always does, and came out the same. Then ``signoff run signoff/NAME.toml
--release`` ran on both levels at the same commit, into build/signoff/release_mctf_grain
and build/signoff/release_botley_mctf. ``signoff lock`` passes.

``make signoff``
----------------

.. code-block:: text

   SIGNOFF OPEN mctf_grain (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN botley_mctf (not signed off): 25 passed; open: slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
   pass: floorplan_check (111 s, 112 s of cpu, 2.8 GB)
   pass: scan_shift (350 s, 348 s of cpu, 1.9 GB)
   pass: four_state (2 s, 2 s of cpu, 0.0 GB)
   FAIL: flat_timing, exit 1 after 456 s
   FAIL: targets, exit 1 after 128 s
   3 passed, 4 failed

The partition's run took 986 s and the top's 2,213 s at eight jobs. With ``--record`` the
record check writes the figures into runs/signoff.csv and compares none (not applicable);
the figures written equal those of the earlier record runs, so the file did not change. The
target counts each level that is not SIGNOFF PASS as a failure.

.. list-table::
   :header-rows: 1

   * - check
     - partition (run 020)
     - top (run 026)
   * - setup at SS, func
     - -39.5 ps
     - -112.3 ps
   * - hold at FF, func
     - -1.2 ps (-11.4 ps at SS, scan_in[0])
     - -9.8 ps
   * - static IR drop
     - 0.34%
     - 1.52% (VSS, the worst of four supplies)
   * - power
     - 40.19 mW
     - 122.90 mW

The project's own checks on the same layouts: flat timing of both netlists
(scripts/flat_timing.sh) reads func setup at SS -112.4 ps, func hold at FF -4.3 ps and shift
hold at FF -16.7 ps, with shift setup met; the targets script passes 12 items and fails 5
(partition skew 91.3 ps; top insertion 602.4 ps, skew 206.4 ps and port skew 148.4 ps; the
boundary between the levels 92.7 ps); the scan shift simulation passes 9 checks on the
partition's netlist and 20 on the top's (29 in all); the four-state simulation passes 21 of 21; the floorplan check
on the final databases has 0 failures.

``signoff run --release``
-------------------------

.. code-block:: text

   SIGNOFF FAIL mctf_grain (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL botley_mctf (not signed off): 26 passed; failed: slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

With ``--release`` nothing may stand open, so the items on the pending list fail. The record
check compares the figures with runs/signoff.csv here and passes at both levels, which makes
one check more than in the runs above. The figures are those of ``make signoff``.

What stays open
---------------

Every open item stands in signoff/pending with its figure and cause: setup at SS at both
levels, hold at FF and in shift at the top's blk_data inputs, the clock trees (insertion,
skew, port skew and clock slew), slew at 13 partition pins and 2 top pins, the levels row
(the partition is open), the target and flat timing rows, and the owner's check, whose
Liberty arcs differ from flat timing by up to 36.4 ps on the partition's scan ports (run
027). The attempt of run 028 to mend the top's clock leaves and its select stage in the ECO
stage made the layout worse and was taken back.
