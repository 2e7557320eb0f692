Hand-off check of run 031: the edges at the partition's pins
=============================================================

The hand-off of run 031 (top of run 031 on the partition of run 030, built at commit
9d5d497) was checked again with ``make handoff-check`` (three flat jobs side by side) after
the clock-edge test was moved to the top's driver of the partition's clock pin (commit
31c6490). The hand-off folder itself was not built again.

Clock edge at the partition's pin
---------------------------------

The test of run 031 read the slew at the loads inside the partition, after the partition's
own wire from its pin, which the partition's view already carries: 72.8, 68.4 and 67.1 ps
at SS, TT and FF, against budgets that hold at the pin. It now finds the driver through the
wire arc into those loads and reads the driver's output:

.. code-block:: text

   partition clock edge slow: pass, 28.87 ps from clkbuf_u_grain_clk_pin/Y into u_grain/clk against the view's 35 ps
   partition clock edge typical: pass, 16.57 ps from clkbuf_u_grain_clk_pin/Y into u_grain/clk against the view's 25 ps
   partition clock edge fast: pass, 12.11 ps from clkbuf_u_grain_clk_pin/Y into u_grain/clk against the view's 19 ps

The top's stub from that buffer to the pin is left out of the figure; the buffer stands at
the pin (flow/scripts/block_clock_buffer.tcl).

Liberty against flat timing
---------------------------

.. code-block:: text

   chip slow: pass
   chip fast: pass
   liberty against flat slow: FAIL, compare: fail, largest difference 31.6 ps over 3264 arcs
   liberty against flat typical: FAIL, compare: fail, largest difference 26.4 ps over 3264 arcs
   liberty against flat fast: FAIL, compare: fail, largest difference 20.7 ps over 3264 arcs
        31.6  scan_in[15] clk_core_out setup_rising fall: [205.96] [237.57]
        30.5  scan_in[15] clk_core_out hold_rising fall: [-163.94] [-194.47]
        28.8  scan_in[14] scan_clk setup_rising fall: [-415.23] [-386.45]

Every arc over the 20 ps limit belongs to the top's scan inputs that enter the partition
(scan_in[14] and scan_in[15]); setup and hold move by the same amount in opposite
directions. The path of scan_in[15] was timed both ways at SS (a scratch session of the
hand-off's netlists with the model constraints):

.. list-table::
   :header-rows: 1

   * - step
     - the partition as its view
     - the partition as its netlist
   * - wire10529/Y, the top's last buffer
     - 32.6 ps
     - 32.6 ps
   * - to the partition's pin scan_in[7]
     - 24.1 ps, 78.2 ps of slew at the pin
     - (inside the next step)
   * - to the first cell inside, hold buffer hold14292
     - in the view's setup value, characterized at a sharp edge
     - 71.7 ps from wire10529/Y
   * - the top's buffer at the partition's clock pin, clkbuf_u_grain_clk_pin
     - 66.8 ps into 16.87 fF, lumped
     - 62.1 ps into 16.28 fF with the wire's resistance

The view's setup and hold values are scalars, characterized with no edge on the data inputs,
while the top delivers 78 ps at scan_in[7] from a buffer far from the pin. Written again from
the layout of run 030 with a 78 ps edge on the data inputs (a scratch run of
flow/scripts/write_views.tcl at SS), scan_in[7]'s setup value moves from -177.7 to -153.0 ps
and its hold value from 207.8 to 183.0 ps: 24.8 ps of the 31.6 ps. A further 4.7 ps is the
clock pin's driver: the top's buffer drives the view's pin capacitance as one lumped load
(66.8 ps) where flat timing drives the partition's wire with its resistance (62.1 ps), so in
the model the partition's registers are clocked later.

A derate was suspected first, since the view is written from the partition's constraints with
their derates and the flat comparison reads none; the view written without any derate
(``unset_timing_derate`` before ``write_timing_model``) is byte for byte the same, so the
views carry no derate.

Change
------

The partition's views now take an edge on every data input (GRAIN_DATA_TRANSITION in the
Makefile: 50, 36 and 27 ps at SS, TT and FF) and write it as each input's max_transition, so
that the top's repair keeps the edges at the pins within what the view assumes (commit
b6c46ae). A scalar value cannot follow an edge sharper than the budget: a pin the top drives
at 15 ps is timed as at 50 ps, which makes setup pessimistic and hold optimistic by roughly a
third of the difference (from the 24.8 ps over 78 ps above), about 11 ps at SS. The views
change, so the top takes them from its next placement; this hand-off keeps the old views and
its comparison stays failed (signoff/pending, handoff_check).
