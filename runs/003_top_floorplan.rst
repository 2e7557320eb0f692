Top-level floorplan
===================

The top level was synthesized with the partition as a black box (its ports from
flow/top/mctf_grain_blackbox.sv) and floorplanned with the placed partition's abstract
(commit f69f8f3 and the changes of this record). Die 322.7 x 216.0 um, the PLL in the
north-west corner, the 16 banks as four columns of four from x = 56 um with 18 um read
channels and a 20 um filter gap, the strip buffers west of them, and the partition in the
south-east corner.

Three faults stopped the first attempts, each visible in the tool's own lines:

.. code-block:: text

   [ERROR MPL-0041] Couldn't place u_fetcher/u_banks/g_bank\[1\].u_ref_bank/u_macro.
                    Found overlap with other macros: ...g_bank\[0\]...
   [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (188.8600, 179.6490) on M6
   [ERROR PDN-0179] Unable to repair all channels.
   FAIL: instances in the pll halo: PHY_EDGE_ROW_779_1_Right_7449 ...

Abutted banks overlapped once the macro placer snapped them to its grid, so the stacked
banks are now one row (0.27 um) apart. The grid connected the M6 straps to the M8 mesh
directly, which left all of M6 unconnected; narrow M7 straps (0.544 um, 10 um pitch) now
carry the connection, and the partition's M6 strap pins meet them. The rows are cut 1.08 um
from every macro, so the end caps beside the PLL sat inside its 4 um halo; a hook after
tap insertion removes every cell that the halo overlaps.

The floorplan check then measured a flat utilization of 53.7% (36,811 um2 of cells and
macros of both levels over a core of 68,545 um2), all 533 pins on their sides, and every
macro upright or mirrored and fixed.

Not run: the top level's placement and timing.
