Partition placement
===================

The partition was placed on its first designed floorplan (132.2 x 183.6 um, macros in
two columns along the east edge with 22 um channels, pins on the west edge), with scan
flops swapped in after floorplanning and eight chains stitched after global placement,
then repaired for timing after placement (commit 957c68a, ``make grain-place-repair``,
six threads). Timing is at SS with placement parasitics and ideal clocks.

.. code-block:: text

   scan_replace: 10427 flops replaced          (12-lane run; the 8-lane run has fewer)
   scan_stitch: chain 0 has 1298 flops ... chain 7 has 1294 flops
   before repair   worst slack max -376.3   tns max -14824.4   worst slack min 16.8
   after repair    worst slack max -144.5   tns max -1363.6    worst slack min 16.8
   Design area 15045 um^2 64% utilization.

   u_lanes/g_group[0].g_lane[3].u_lane/product[15]$_DFF_P_/D   -144.52
   u_lanes/g_group[0].g_lane[3].u_lane/product[14]$_DFF_P_/D   -143.17

Every remaining violation is in one lane's 8 x 8 multiply. The cells of the eight lanes
were listed by position: seven lanes lie within about 40 x 60 um in the channel between
the residual and covariance columns, but lane 3 spans y = 13.5 to 180.6 um, the whole
height of the partition, so its multiplier nets carry 15 to 19 fF. Its operands come
from the group register of group 0 and its sum is unloaded into a chain that runs
through all lanes, and the placer pulled it between the two ends.

The fix for the next run is in the floorplan, not the RTL: a placement region for the
lanes and their group registers in the channel, so that no lane can stretch. Before that
the first outline (120.1 x 172.8 um) had placed at 76% utilization and was enlarged
(run 001).

The picture (runs/layout.png, made by scripts/layout_picture.py from the repaired placement)
shows the lanes (red) filling the channel between the residual and covariance columns, and
the solver (olive) spread over the west half and the south channels.

Not run: clock tree, routing, and the shift mode's hold, which the flow repairs only once
the tree exists.
