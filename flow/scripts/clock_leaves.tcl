# a leaf net of the register tree stays in its own channel between the bank columns. The
# tree builder grows a gated branch from its clock gate, so where a gate stands on the far
# side of a bank column from some of its registers, its leaf buffers stand there too and
# their nets cross the macro. Routed around or over it, such a net came to 120 to 142 um
# of wire for 32 to 41 um of span, and all 176 register clock pins over 60 ps of slew at TT
# in run 025 hung on one. Registers across a column from their leaf buffer get a buffer of
# their own in their channel, fed like the leaf buffer, so their depth in the tree stays
set block [ord::get_db_block]

set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match fake* [[$inst getMaster] getName]]} {
    lappend columns [$inst getBBox]
  }
}

proc crossed_columns {columns from_x from_y to_x to_y} {
  set low_x [expr {min($from_x, $to_x)}]
  set high_x [expr {max($from_x, $to_x)}]
  set low_y [expr {min($from_y, $to_y)}]
  set high_y [expr {max($from_y, $to_y)}]
  set crossed {}
  foreach box $columns {
    set across_x [expr {[$box xMin] >= $low_x && [$box xMax] <= $high_x && [$box yMax] >= $low_y && [$box yMin] <= $high_y}]
    set across_y [expr {[$box yMin] >= $low_y && [$box yMax] <= $high_y && [$box xMax] >= $low_x && [$box xMin] <= $high_x}]
    if {$across_x} {
      lappend crossed x[$box xMin]
    } elseif {$across_y} {
      lappend crossed y[$box yMin]
    }
  }
  return [lsort -unique $crossed]
}

# leaf nets: clock nets driven by a tree buffer that reach register clock pins
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach sink [$net getITerms] {
    set master [[$sink getInst] getMaster]
    if {[$sink isInputSignal] && ![$master isBlock] && [[$sink getMTerm] getName] eq "CLK" \
          && [regexp {^(DFF|SDF)} [$master getName]]} {
      lappend leaves $net
      break
    }
  }
}

set split_nets 0
set added 0
foreach net $leaves {
  set leaf_buffer [[$net getFirstOutput] getInst]
  lassign [$leaf_buffer getLocation] driver_x driver_y
  set far {}
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal] || [[$sink getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [[$sink getInst] getLocation] x y
    set crossed [crossed_columns $columns $driver_x $driver_y $x $y]
    if {[llength $crossed]} {
      dict lappend far $crossed $sink
    }
  }
  if {![dict size $far]} {
    continue
  }
  incr split_nets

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
    set name [string map {/ _ \\ "" [ _ ] _ . _} [$net getName]]_$added
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_channel_$name]
    set channel_net [odb::dbNet_create $block clknet_channel_$name]
    $channel_net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $channel_net
    foreach sink $sinks {
      $sink disconnect
      $sink connect $channel_net
    }
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    incr added
  }
}
puts "clock_leaves: $split_nets leaf nets crossed a bank column, $added channel buffers added"
