Port budgets from the mean arrival at the top's tree stage: a trial, not kept
=============================================================================

The shift of the port delays to the mean clock arrival (flow/scripts/port_budgets.tcl, the
ECO stage's step of run 032) was tried one stage earlier as well: in the top's tree stage,
after the gate balance and before the stage's repair (flow/scripts/top_cts_post.tcl, working
tree only). The trial ran the top's tree and global route stages again on the placement of
run 031 and the partition views of run 030, six threads, in a build folder of its own.

.. code-block:: text

   gate_balance: stage 26.2 ps, 20 early and 15 late moves on 60 gates, mean 469.8 ps before and 479.5 after
   port_budgets: cts: port delays of clk_core at BC shifted by 8.4 ps, the mean arrival less that of u_predict/reference[1].u_read/chroma_tag[1][5]$_DFFE_PP_/CLK
   port_budgets: cts: port delays of clk_core at WC shifted by 13.9 ps, the mean arrival less that of u_predict/reference[1].u_read/chroma_tag[1][5]$_DFFE_PP_/CLK
   worst slack max -136.51
   worst slack min -96.58
   [INFO RSZ-0032] Inserted 2916 hold buffers.
   worst slack max 24.25
   worst slack min 0.52

.. list-table::
   :header-rows: 1

   * - figure
     - run 031
     - trial
   * - hold before the tree stage's repair
     - -105.0 ps
     - -96.6 ps
   * - hold buffers of the tree stage's repair, hold after it
     - 1,612, -8.0 ps (it stopped at beat_data[16], an input path)
     - 2,916, +0.4 ps
   * - setup after the tree stage
     - +24.6 ps
     - +24.3 ps
   * - global route's setup repair at its start
     - 1,005 end points, -18.6 ns
     - 1,373 end points, -20.8 ns
   * - global route's setup repair after about 970 steps
     - (+24.9 ps at its end)
     - -67.6 ps at reference[1].u_read/row[3].column[1].chroma_held[13]/SI, stopped there

The register chosen as the reference when the tree is built is already 13.9 ps early at the
slow corner once the gates are balanced, and 37 ps early on the routed wires of run 031 (runs/032), so the
drift comes mostly after this stage. With the input paths' hold 8.4 ps easier, the tree stage's
hold repair no longer stopped at beat_data[16] and went on through the scan paths, with 1,304
more buffers; the global route's setup repair then met their delay on the scan inputs (SI
pins), which the flow times at the core period in its functional constraints, and stalled. The
trial was stopped in the global route stage and the step was not kept: the tree stage stays
as in run 031, and the ECO stage alone counts the budgets from the mean.
