# edits of the top's ECO stage on the routed database. flow/scripts/route_eco.tcl sources
# this after it has recorded the cells and the nets' pins, so the new buffers count as added
# cells, their nets as changed, and both are placed and routed with the repair's.
#
# 1. A register leaf net stays in its own channel between the bank columns. The tree builder
#    grows a gated branch from its clock gate, so where a gate stands on the far side of a bank
#    column from some of its registers, the leaf buffer stands there too and its net crosses
#    the macro: 120 to 142 um of wire for 32 to 41 um of span, and all 176 register clock pins
#    over 60 ps of slew at TT in run 025 hung on such a net (the same leaves gave run 026's
#    157.7 ps). Registers across a column from their leaf buffer get a buffer of their own in
#    their channel, of the leaf buffer's master and fed from the leaf buffer's input net, so
#    their depth in the tree stays.
# 2. The partition's clock pin hangs at the end of a 140 um wire on the trunk, and sees about
#    274 ps of slew at SS, while its timing view is characterized from a sharp edge: flat timing
#    then clocks the partition's registers 31 ps later than the view says (run record 027).
#    A buffer beside the pin gives the pin a sharp edge.
set clock_eco_block [ord::get_db_block]

proc clock_eco_name {text} {
  return [string map {/ _ \\ "" [ _ ] _ . _ $ _} $text]
}

# macros that stand between channels: the memories
set clock_eco_columns {}
foreach inst [$clock_eco_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fake* [$master getName]]} {
    lappend clock_eco_columns [$inst getBBox]
  }
}
if {![llength $clock_eco_columns]} {
  error "top_eco_edits: no memory macro found"
}

# columns that lie wholly between a leaf buffer and a register, in x or in y
proc clock_eco_crossed {columns from_x from_y to_x to_y} {
  set low_x [expr {min($from_x, $to_x)}]
  set high_x [expr {max($from_x, $to_x)}]
  set low_y [expr {min($from_y, $to_y)}]
  set high_y [expr {max($from_y, $to_y)}]
  set crossed {}
  foreach box $columns {
    if {[$box xMin] >= $low_x && [$box xMax] <= $high_x && [$box yMax] >= $low_y && [$box yMin] <= $high_y} {
      lappend crossed x[$box xMin]
    } elseif {[$box yMin] >= $low_y && [$box yMax] <= $high_y && [$box xMax] >= $low_x && [$box xMin] <= $high_x} {
      lappend crossed y[$box yMin]
    }
  }
  return [lsort -unique $crossed]
}

proc clock_eco_register_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"
    && [regexp {^(DFF|SDF)} [$master getName]]}]
}

# leaf nets: clock nets driven by a tree buffer that reach register clock pins
set clock_eco_leaves {}
foreach net [$clock_eco_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach sink [$net getITerms] {
    if {[clock_eco_register_pin $sink]} {
      lappend clock_eco_leaves $net
      break
    }
  }
}

set clock_eco_split 0
set clock_eco_added 0
set clock_eco_moved 0
foreach net $clock_eco_leaves {
  set leaf_buffer [[$net getFirstOutput] getInst]
  lassign [$leaf_buffer getLocation] driver_x driver_y
  set far [dict create]
  foreach sink [$net getITerms] {
    if {![clock_eco_register_pin $sink]} {
      continue
    }
    lassign [[$sink getInst] getLocation] x y
    set crossed [clock_eco_crossed $clock_eco_columns $driver_x $driver_y $x $y]
    if {[llength $crossed]} {
      dict lappend far $crossed $sink
    }
  }
  if {![dict size $far]} {
    continue
  }
  incr clock_eco_split
  set feed [[$leaf_buffer findITerm A] getNet]
  # one buffer for each channel, at the centroid of its registers
  dict for {crossed sinks} $far {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $sinks]
    set name [clock_eco_name [$net getName]]_$clock_eco_added
    set buffer [odb::dbInst_create $clock_eco_block [$leaf_buffer getMaster] clkbuf_channel_$name]
    set channel_net [odb::dbNet_create $clock_eco_block clknet_channel_$name]
    $channel_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $channel_net
    foreach sink $sinks {
      $sink disconnect
      $sink connect $channel_net
    }
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    incr clock_eco_added
    incr clock_eco_moved $count
  }
}
puts "top_eco_edits: $clock_eco_split of [llength $clock_eco_leaves] leaf nets crossed a bank column;\
  $clock_eco_added channel buffers added for $clock_eco_moved registers"

# the partition's clock pin
set clock_eco_grain [$clock_eco_block findInst u_grain]
if {$clock_eco_grain eq "NULL"} {
  error "top_eco_edits: no instance u_grain"
}
set clock_eco_pin [$clock_eco_grain findITerm clk]
set clock_eco_trunk [$clock_eco_pin getNet]
if {$clock_eco_trunk eq "NULL"} {
  error "top_eco_edits: u_grain/clk is not connected"
}
set clock_eco_box [$clock_eco_grain getBBox]
set pin_box [$clock_eco_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
# just outside the partition's edge nearest the pin; legalization puts it on a site
set gap [ord::microns_to_dbu 3.0]
set edges [list \
  [expr {$pin_x - [$clock_eco_box xMin]}] [list [expr {[$clock_eco_box xMin] - $gap}] $pin_y] \
  [expr {[$clock_eco_box xMax] - $pin_x}] [list [expr {[$clock_eco_box xMax] + $gap}] $pin_y] \
  [expr {$pin_y - [$clock_eco_box yMin]}] [list $pin_x [expr {[$clock_eco_box yMin] - $gap}]] \
  [expr {[$clock_eco_box yMax] - $pin_y}] [list $pin_x [expr {[$clock_eco_box yMax] + $gap}]]]
set best_distance ""
foreach {distance place} $edges {
  if {$best_distance eq "" || $distance < $best_distance} {
    set best_distance $distance
    set clock_eco_place $place
  }
}
set clock_eco_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set buffer [odb::dbInst_create $clock_eco_block $clock_eco_master clkbuf_u_grain_clk]
set grain_net [odb::dbNet_create $clock_eco_block clknet_u_grain_clk]
$grain_net setSigType CLOCK
[$buffer findITerm A] connect $clock_eco_trunk
[$buffer findITerm Y] connect $grain_net
$clock_eco_pin disconnect
$clock_eco_pin connect $grain_net
$buffer setLocation {*}$clock_eco_place
$buffer setPlacementStatus PLACED
puts "top_eco_edits: u_grain/clk on clkbuf_u_grain_clk at\
  [format %.1f [ord::dbu_to_microns [lindex $clock_eco_place 0]]],\
  [format %.1f [ord::dbu_to_microns [lindex $clock_eco_place 1]]] um, fed from [$clock_eco_trunk getName]"

# 3. A hold buffer stands beside the register it delays, so where its driver stands across a
#    bank column, the weak driver is left with the wire around the macro. In run 026,
#    u_predict/reference[1].u_read/_09774_ (AOI221x1) drove hold21708 across the column at
#    x = 127 to 144 um: 347 ps of slew at its output and -112.3 ps of setup at four sample
#    registers, while the repair's Steiner estimate of the 20 um span gave +4.1 ps. Such a hold
#    buffer moves beside its driver, so that the buffer drives the long wire; its delay for
#    hold stays, and the hold repair below adds what the move takes away
set moved_hold 0
foreach inst [$clock_eco_block getInsts] {
  if {![string match hold* [lindex [split [$inst getName] /] end]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL"} {
    continue
  }
  set driver [$input getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [$inst getLocation] x y
  if {![llength [clock_eco_crossed $clock_eco_columns $driver_x $driver_y $x $y]]} {
    continue
  }
  $inst setLocation $driver_x $driver_y
  incr moved_hold
  puts "top_eco_edits: [$inst getName] moved beside [[$driver getInst] getName]"
}
puts "top_eco_edits: $moved_hold hold buffers moved beside drivers across a bank column"

# 4. Hold at the core clock's input ports. Sign-off times each corner alone and counts the input
#    budgets from the register nearest that corner's mean clock arrival; this session holds the
#    slow and fast corners together and takes the register nearest both means, which the fast
#    corner clocks later. In run 026 the repair read +9.5 ps of hold at blk_data while sign-off
#    read -9.8 ps at FF in func and -22.3 ps in shift, where the same ports come from the
#    register bridge's side of the budget. The repair here sees those inputs 20 ps earlier; the
#    constraints as written are set again ahead of the final report. 30 ps was tried first:
#    the hold repair then stopped at beat_data with five buffers, since at SS the same path
#    had only 48.6 ps of setup slack left (the capture register is clocked 40 ps before the
#    reference register at SS and 60 ps after it at FF)
set eco_core_inputs [get_ports {blk_data[*] blk_valid mv_data[*] mv_sof mv_valid axi_arready axi_rdata[*]
  axi_rresp[*] axi_rlast axi_rvalid dn_ready}]
if {[llength $eco_core_inputs] != [llength [get_ports {blk_data[*] mv_data[*] axi_rdata[*] axi_rresp[*]}]] + 7} {
  error "top_eco_edits: the core clock's input ports are not as the constraints name them"
}
set eco_input_reference [at_mean_arrival clk_core]
set_input_delay {*}$eco_input_reference -min -20 $eco_core_inputs
set ::route_eco_restore [list set_input_delay {*}$eco_input_reference -min 0 $eco_core_inputs]
puts "top_eco_edits: hold repair sees [llength $eco_core_inputs] core clock inputs 20 ps early"
