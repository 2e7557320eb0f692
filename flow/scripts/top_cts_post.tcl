# the top level's steps after the tree is built, around the steps of both levels (cts_post.tcl):
# register leaves that cross a bank column are split first (clock_leaves.tcl); once
# cts_post.tcl has joined the memories and the partition to the tree and read the
# constraints again, and before its repair, the partition's clock pin gets its buffers
# (block_clock_buffer.tcl) and the clock gates are balanced to the registers' mean latency
# (gate_balance.tcl), so that the repair sees the tree as it stays. The repair call of
# cts_post.tcl is wrapped once for that, and restored before it runs
set ::top_cts_scripts [file dirname [info script]]
uplevel #0 [list source [file join $::top_cts_scripts clock_leaves.tcl]]

rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  rename repair_timing_helper {}
  rename flow_repair_timing_helper repair_timing_helper
  uplevel #0 [list source [file join $::top_cts_scripts block_clock_buffer.tcl]]
  estimate_parasitics -placement
  uplevel #0 [list source [file join $::top_cts_scripts gate_balance.tcl]]
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  repair_timing_helper {*}$args
}
uplevel #0 [list source [file join $::top_cts_scripts cts_post.tcl]]
