First synthesis of both levels
==============================

Both levels were synthesized at full size with the flow's speed script, LVT and RVT cells,
hierarchy kept, and the lanes at the planned 12 (commit 4489cc2 for the top level, the
partition from the working tree of commit 289c03b before ``N_LANES`` changed).

.. code-block:: text

   === top level (partition and PLL as black boxes)
   72704 design
    9238 mctf_core_regs     9119 mctf_filter       7510 mctf_ref_read (each of two)
    6943 mctf_fetch_writer  5278 mctf_mv_ingress   2966 mctf_pred_address
   Chip area for top module '\botley_mctf': 21555.960120

   === partition, 12 lanes
   Chip area for top module '\mctf_grain': 14646.407860
   lanes 12 x 1,289 cells, mctf_grain_regs 5,868, mctf_selector 4,404, solver 15,447 (mapped)

The estimate was 26,000 cells for the top level and 24,000 for the partition. The top
level is 2.8 times its estimate, mainly in the register tables (weights and noise levels
read by two samples a cycle), the two read stages that hold 1,920 bits of bank words, the
filter's multipliers and the 32-entry vector queue. The partition is 2.4 times its
estimate. An earlier partition run with the solver's factor in flip-flops gave 19,336
cells for that store alone, so the factor moved into the covariance macros before this
run.

``N_LANES`` decides the partition's size and may be 8 to 16. Since both levels are already
above the 50,000 cells of the estimate, it is set to 8, which saves about 5,100 cells and
lengthens a pick from 58,368 to 87,040 cycles (227 picks a frame instead of 340). Both
levels stay under the size check's ceiling of 1.5 times the planned cells (78,000 and
72,000).

The flat cell area (8,916 um2 at the top, about 6,940 um2 in the partition at 8 lanes) with
the macros (19,749 um2 and the PLL's 672 um2) gives 36,277 um2, so a flat utilization of
53% needs a core of about 68,500 um2. The outlines became 322.7 x 216.0 um for the top
level and 132.2 x 183.6 um for the partition (whose first outline, 120.1 x 172.8 um, placed
at 76%).

Not run here: timing of the synthesized netlists (see the placement records).
