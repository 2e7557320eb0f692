# top level, before the clock tree: each memory's clock pin hangs alone on the output of the
# reference read's clock gate. As ICGx1 that gate took 151.5 ps at SS and left 231 to 274 ps
# of slew at the memory's 25 fF clock pin, so the memories launched up to 112 ps after the
# registers that capture their data (run record 021). Sized to ICGx4 it drives the pin like
# a tree buffer. cts_pre.tcl follows
set block [ord::get_db_block]
set sized 0
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set gate [$driver getInst]
    if {[regexp {^ICGx1_(ASAP7_75t_.+)$} [[$gate getMaster] getName] -> flavour]} {
      $gate swapMaster [[ord::get_db] findMaster ICGx4_$flavour]
      incr sized
    }
  }
}
puts "top_cts_pre: $sized memory clock gates sized from ICGx1 to ICGx4"

source [file join [file dirname [info script]] cts_pre.tcl]

# a memory clock gate drives nothing once its memories are held back, and the tree builder's
# latency balancing then put up to 22 delay buffers ahead of it: in run 038 bank 1's memory was
# clocked at 959.8 ps against 463.6 ps at the registers that read it (runs/038). Its clock pin
# is held back too, and joins the register tree beside it after the tree is built, like the
# memories' own pins (cts_post.tcl); the gate balance then aligns its memories to the registers
set held_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  set clock_pin [$inst findITerm CLK]
  if {$output eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set sinks 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    lappend ::macro_clock_pins [list $clock_pin [[$clock_pin getNet] getName]]
    $clock_pin disconnect
    incr held_gates
  }
}
puts "top_cts_pre: $held_gates memory clock gates held back from the tree"
