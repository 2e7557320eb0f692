# clock gates balanced to the registers' mean latency, on the placement estimate, after the
# constraints are read again. The tree builder balances the gates' own tree against the
# register tree with chains of delay buffers before the memories and the partition join.
# In run 025 that left the writer slot gate g_group[1].g_slot[0] 57 ps early on the
# tree's own estimate (61 ps at sign-off, 64 port registers over), and the address and
# filter gates 74 and 49 ps early. A gate whose registers sit more than gate_window from
# the mean gets delay buffers ahead of its clock pin when early, or a buffer of its own
# beside it, fed from an earlier net of its branch, when late
set gate_window 15.0
set gate_buffer BUFx12_ASAP7_75t_L
# ::gate_balance_late 0 leaves late gates in place and balances only the early ones, whose
# buffers stand beside the gate (the partition, flow/scripts/grain_cts_post.tcl)
if {![info exists ::gate_balance_late]} {
  set ::gate_balance_late 1
}
# ::gate_balance_memories 1 also balances a gate that clocks only memories, by the memories'
# clock pins (the top's reference banks and strip buffers, flow/scripts/top_cts_post.tcl)
if {![info exists ::gate_balance_memories]} {
  set ::gate_balance_memories 0
}
set block [ord::get_db_block]

# a late gate's new feed comes only from a net whose buffer stands within gate_tap_reach of it
# and on its side of every macro: at the top, taps from across a bank column (delaynet_14 and
# delaynet_11 of run 035, 7 to 9 such sinks each) read 20 to 45 ps later on the global route's
# wires than on the placement estimate, since the crossing wire has few tracks over the column
set gate_tap_reach [ord::microns_to_dbu 50.0]
set gate_obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend gate_obstacles [$inst getBBox]
  }
}
proc tap_in_reach {obstacles reach from_x from_y to_x to_y} {
  if {abs($from_x - $to_x) + abs($from_y - $to_y) > $reach} {
    return 0
  }
  set low_x [expr {min($from_x, $to_x)}]
  set high_x [expr {max($from_x, $to_x)}]
  set low_y [expr {min($from_y, $to_y)}]
  set high_y [expr {max($from_y, $to_y)}]
  foreach box $obstacles {
    if {[$box xMin] < $high_x && [$box xMax] > $low_x && [$box yMin] < $high_y && [$box yMax] > $low_y} {
      return 0
    }
  }
  return 1
}

proc to_ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# latest corner's latency of an odb pin of clk_core, in ps
proc clock_arrival_ps {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    return {}
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk_core]} {
    return {}
  }
  return [to_ps [tcl::mathfunc::max {*}[dict values [dict get $found clk_core]]]]
}

# registers below a gate, through tree buffers, and with ::gate_balance_memories its memories
proc gate_registers {net} {
  set registers {}
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set master [[$sink getInst] getMaster]
    if {[string match BUFx* [$master getName]]} {
      set output [[[$sink getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend registers {*}[gate_registers $output]
      }
    } elseif {[[$sink getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [$master getName]]} {
      lappend registers $sink
    } elseif {$::gate_balance_memories && [string match fake* [$master getName]]
              && [[$sink getMTerm] getName] in {clk rclk wclk}} {
      lappend registers $sink
    }
  }
  return $registers
}

proc measure_gates {block} {
  set all {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    lappend all [to_ps [tcl::mathfunc::max {*}[dict values $corners]]]
  }
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$all]] / [llength $all]}]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set latencies {}
    foreach register [gate_registers $output] {
      set latency [clock_arrival_ps $register]
      if {$latency ne ""} {
        lappend latencies $latency
      }
    }
    if {![llength $latencies]} {
      continue
    }
    set own [expr {[::tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    dict set gates $inst [expr {$own - $mean}]
  }
  return [list $mean $gates]
}

# delay of one gate buffer in the tree, from the latency balancer's own chains. The clock's
# paths are walked only once the timer has searched
sta::worst_slack_cmd max
set delays {}
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set input [clock_arrival_ps [$inst findITerm A]]
  set output [clock_arrival_ps [$inst findITerm Y]]
  if {$input ne "" && $output ne ""} {
    lappend delays [expr {$output - $input}]
  }
}
if {![llength $delays]} {
  error "gate_balance: no delay buffer in the tree to measure a stage by"
}
# the median, since chains that end on a long net read slower
set stage [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]

# each round measures again, and a net feeds at most gate_taps gates that were moved to it
set gate_taps 3
set early 0
set late 0
lassign [measure_gates $block] mean_before gates
set mean $mean_before
for {set round 1} {$round <= 3} {incr round} {
  set taps {}
  dict for {gate offset} $gates {
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    set name [string map {/ _ \\ "" [ _ ] _ . _} [$gate getName]]

    if {$offset < -$gate_window} {
      # chain of buffers beside the gate. odb edits throughout: the resizer's insert_buffer
      # stopped on EST-0104 once an earlier move had been taken back
      set count [expr {max(1, round(-$offset / $stage))}]
      for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_buffer] gatebuf_${name}_${round}_$index]
        set gate_net [odb::dbNet_create $block gatenet_${name}_${round}_$index]
        $gate_net setSigType CLOCK
        [$buffer findITerm A] connect [$clock_pin getNet]
        [$buffer findITerm Y] connect $gate_net
        $clock_pin disconnect
        $clock_pin connect $gate_net
        $buffer setLocation [expr {$x - [ord::microns_to_dbu 2.0] * ($index + 1)}] $y
        $buffer setPlacementStatus PLACED
      }
      incr early
      puts "gate_balance: [$gate getName] [format %+.1f $offset] ps, $count buffers ahead of it"
    } elseif {$offset > $gate_window && $::gate_balance_late} {
      # the earlier net whose buffer output plus one stage comes closest to the target
      set target [expr {[clock_arrival_ps $clock_pin] - $offset}]
      set net [$clock_pin getNet]
      set best ""
      set best_error ""
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        set upstream [$net getFirstOutput]
        if {$upstream eq "NULL"} {
          break
        }
        set arrival [clock_arrival_ps $upstream]
        if {$arrival eq ""} {
          break
        }
        set error [expr {abs($arrival + $stage - $target)}]
        set used [expr {[dict exists $taps [$net getName]] ? [dict get $taps [$net getName]] : 0}]
        lassign [[$upstream getInst] getLocation] tap_x tap_y
        set reachable [tap_in_reach $gate_obstacles $gate_tap_reach $tap_x $tap_y $x $y]
        if {$reachable && $used < $gate_taps && ($best eq "" || $error < $best_error)} {
          set best $net
          set best_error $error
        }
      }
      if {$best eq ""} {
        puts "gate_balance: [$gate getName] [format %+.1f $offset] ps, no earlier net of its branch in reach"
        continue
      }
      set old_net [$clock_pin getNet]
      set old_arrival [clock_arrival_ps $clock_pin]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_buffer] gatebuf_${name}_$round]
      set gate_net [odb::dbNet_create $block gatenet_${name}_$round]
      $gate_net setSigType CLOCK
      [$buffer findITerm A] connect $best
      [$buffer findITerm Y] connect $gate_net
      $clock_pin disconnect
      $clock_pin connect $gate_net
      $buffer setLocation [expr {$x - [ord::microns_to_dbu 2.0]}] $y
      $buffer setPlacementStatus PLACED

      # kept only if the gate comes closer to the mean: the new wire from a distant net can
      # cost more than the stages it skips
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set moved [expr {$offset + [clock_arrival_ps $clock_pin] - $old_arrival}]
      if {abs($moved) >= abs($offset)} {
        $clock_pin disconnect
        $clock_pin connect $old_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $gate_net
        puts "gate_balance: [$gate getName] [format %+.1f $offset] ps, left in place\
          ([format %+.1f $moved] ps from [$best getName])"
        continue
      }
      dict incr taps [$best getName]

      # a buffer of an earlier round that now drives nothing goes
      set old_driver [[$old_net getFirstOutput] getInst]
      if {[string match gatebuf_* [$old_driver getName]] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $old_driver
        odb::dbNet_destroy $old_net
      }
      incr late
      puts "gate_balance: [$gate getName] [format %+.1f $offset] ps, now [format %+.1f $moved] ps, fed from [$best getName]"
    }
  }

  estimate_parasitics -placement
  lassign [measure_gates $block] mean gates
  set worst 0.0
  dict for {gate offset} $gates {
    set worst [expr {max($worst, abs($offset))}]
  }
  puts "gate_balance: round $round, worst gate [format %.1f $worst] ps from the mean of [format %.1f $mean] ps"
  if {$worst <= $gate_window} {
    break
  }
}
puts "gate_balance: stage [format %.1f $stage] ps, $early early and $late late moves on [dict size $gates] gates,\
  mean [format %.1f $mean_before] ps before and [format %.1f $mean] after"
