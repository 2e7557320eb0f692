Top-level placement, first attempt
==================================

The top level was placed after the floorplan of run 003, with the PLL moved against the
core's north-west corner (commit 54258cb, ``make top-place``, ten threads). Global
placement and resizing finished (design area 46,884 um2, 68% of the placeable area);
detailed placement stopped on one end cap:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (1).
    PHY_EDGE_ROW_687_Left_686
   [ERROR DPL-0033] detailed placement checks failed.

The cell sits at the west end of the row just below the PLL's halo. The first attempt,
with the PLL 4.3 um inside the core, had 122 such end caps, all in the row slivers west of
the PLL, which is why the PLL moved to the corner.

Timing after resizing at SS, with placement parasitics, against the partition's abstract
written from its unrepaired placement (run 002's database before repair):

.. code-block:: text

   worst slack max -3014.4   tns max -236158.7   worst slack min -2605.4
   u_grain/scan_en (mctf_grain)     -2803.80  210.59 -3014.39 (VIOLATED)
   u_grain/cfg_addr[1] (mctf_grain) -2426.38   95.69 -2522.07 (VIOLATED)

Every one of the 401 worst endpoints listed ends at a pin of ``u_grain``, whose timing
model demands its inputs 2.4 to 2.8 ns before the edge. The model was written from the
flow's constraints, with ``scan_en`` free and before the partition's own repair, so these
figures say nothing yet about the top level's own paths. The next run writes the
partition's views from the repaired database in one session per corner, without the
driving cell, and separates the top level's register-to-register paths.

Not run: detailed placement to the end, timing repair, and any check of the top level's
own paths.
