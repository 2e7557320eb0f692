# the partition's steps after the tree is built, around the steps of both levels (cts_post.tcl).
# Once cts_post.tcl has joined the memories to the tree and read the constraints again, and
# before its repair, the clock gates whose registers come early are balanced to the registers'
# mean latency with delay buffers beside them (gate_balance.tcl, early gates only). In run 032
# the solver's datapath registers were captured 29.9 ps before the registers that launch into
# them (setup -14.1 ps at SS, u_solver/state[3] to u_solver/u_multiply/input_inf), and the
# window generator's registers launched about 70 ps before the lane groups' window registers
# at FF, which took hold buffers into the crowded channel between the lane groups. Late gates
# stay in place: a late move hangs a new buffer on an earlier net of the branch, and at the
# top level such taps read much later on the routed wires than on the placement estimate
set ::grain_cts_scripts [file dirname [info script]]
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  rename repair_timing_helper {}
  rename flow_repair_timing_helper repair_timing_helper
  estimate_parasitics -placement
  set ::gate_balance_late 0
  uplevel #0 [list source [file join $::grain_cts_scripts gate_balance.tcl]]
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  repair_timing_helper {*}$args
}
uplevel #0 [list source [file join $::grain_cts_scripts cts_post.tcl]]
