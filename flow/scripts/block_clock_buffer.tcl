# a hardened block's clock pin is driven by a buffer of its own that stands at the pin, fed
# through a second buffer beside the tree buffer of the branch that cts_post.tcl chose. Hung
# on that branch's net directly, the partition's pin put 196 um of wire and 45 fF on the first
# level of the top's tree in run 025: 74 ps at SS before any branch, paid by every register,
# and 274 ps of slew at the pin, which the partition's timing view, characterized with a sharp
# edge, cannot follow (its arcs moved by 31 ps at SS). With the two buffers the branch net
# sees one input, and the pin sees a buffer's edge into its own load, which is the transition
# the partition's views are written with (Makefile, GRAIN_CLOCK_TRANSITION)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach entry $::block_clock_pins {
  set clock_pin [lindex $entry 0]
  set branch [$clock_pin getNet]
  set driver [$branch getFirstOutput]
  if {$driver eq "NULL"} {
    error "block_clock_buffer: [[$clock_pin getInst] getName]/clk has no driver"
  }
  set box [$clock_pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
  set name [string map {/ _ \\ "" [ _ ] _ . _} [[$clock_pin getInst] getName]]_clk

  # the buffer at the pin, west of the block's edge
  set pin_buffer [odb::dbInst_create $block $buffer_master clkbuf_${name}_pin]
  set pin_net [odb::dbNet_create $block clknet_${name}_pin]
  $pin_net setSigType CLOCK
  $clock_pin disconnect
  [$pin_buffer findITerm Y] connect $pin_net
  $clock_pin connect $pin_net
  $pin_buffer setLocation [expr {$pin_x - [ord::microns_to_dbu 3.0]}] $pin_y
  $pin_buffer setPlacementStatus PLACED

  # far from the branch buffer, the wire to the pin's buffer is driven by a buffer of its own
  if {$distance > [ord::microns_to_dbu 30.0]} {
    set branch_buffer [odb::dbInst_create $block $buffer_master clkbuf_${name}_branch]
    set wire_net [odb::dbNet_create $block clknet_${name}_branch]
    $wire_net setSigType CLOCK
    [$branch_buffer findITerm A] connect $branch
    [$branch_buffer findITerm Y] connect $wire_net
    [$pin_buffer findITerm A] connect $wire_net
    $branch_buffer setLocation [expr {$driver_x + [ord::microns_to_dbu 2.0]}] $driver_y
    $branch_buffer setPlacementStatus PLACED
    puts "block_clock_buffer: [[$clock_pin getInst] getName]/clk on [$pin_buffer getName] at the pin, fed by\
      [$branch_buffer getName] beside [[$driver getInst] getName], [format %.1f [ord::dbu_to_microns $distance]] um apart"
  } else {
    [$pin_buffer findITerm A] connect $branch
    puts "block_clock_buffer: [[$clock_pin getInst] getName]/clk on [$pin_buffer getName] at the pin, fed from\
      [$branch getName], [format %.1f [ord::dbu_to_microns $distance]] um from its buffer"
  }
}
