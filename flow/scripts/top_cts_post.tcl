# the top level's steps after the tree is built, around the steps of both levels (cts_post.tcl):
# register leaves that cross a bank column are split first (clock_leaves.tcl); once
# cts_post.tcl has joined the memories and the partition to the tree and read the
# constraints again, and before its repair, the partition's clock pin gets its buffers
# (block_clock_buffer.tcl), long clock wires get repeaters, and the clock gates are balanced
# to the registers' mean latency (gate_balance.tcl), so that the repair sees the tree as it
# stays. The repair call of cts_post.tcl is wrapped once for that, and restored before it runs
set ::top_cts_scripts [file dirname [info script]]
uplevel #0 [list source [file join $::top_cts_scripts clock_leaves.tcl]]

rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  rename repair_timing_helper {}
  rename flow_repair_timing_helper repair_timing_helper
  uplevel #0 [list source [file join $::top_cts_scripts block_clock_buffer.tcl]]
  estimate_parasitics -placement
  # clock wires of at most 80 um, so that the balance below reads them as the global route
  # builds them: the gates' tree of run 035 had nets of up to 180 um of span that crossed
  # bank columns, and the registers behind 22 of its 60 clock gates came out 18 to 66 ps
  # later against the mean on the global route's wires than on the placement estimate
  # (runs/037)
  repair_clock_nets -max_wire_length 80
  estimate_parasitics -placement
  set ::gate_balance_memories 1
  uplevel #0 [list source [file join $::top_cts_scripts gate_balance.tcl]]
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  repair_timing_helper {*}$args
}
uplevel #0 [list source [file join $::top_cts_scripts cts_post.tcl]]
