# capture clock delayed at the worst setup end points (useful skew), in the ECO stage, before
# its repair. Where a register misses setup and its own outgoing paths and its input hold can
# spare the delay, a clock buffer of its own beside it, fed from its clock net, moves its
# capture later. In partition run 032 the worst paths (u_solver/state[3] to
# u_solver/u_multiply/input_inf) were launched on the register tree 29.9 ps after their
# capture on the solver's datapath gate tree, and the repair reached -3.2 ps on them and no
# further, since their logic was already at its fastest cells. On run 032's final database
# the stage's repair read -6.5 ps without this step and +10.5 ps with it, hold +15.0 ps both.
#
# A register misses setup at the slow corner; it takes as many buffers in a chain as its slack
# needs, up to three, and fewer while the paths it launches would keep less than the stage's
# setup margin or its data and scan inputs would lose their hold at the fast corner. Each
# buffer is allowed for as 20 ps at the slow corner and 13 ps at the fast, and the stage's hold
# repair then restores its own margin at any input that the later clock takes inside it.
# First starts of partition run 036 took one buffer a register and kept 5 ps of hold beyond
# it: u_regs/count_threshold[7] and four more were left at -9.7 to -11.8 ps after the repair,
# with 15.7 to 17.6 ps of hold at their inputs; with the hold kept met, u_regs/pivot_min[29]
# and [26], at -24.9 and -24.7 ps before, stayed at -9.5 and -9.2 ps with one buffer each.
proc eco_skew {setup_margin hold_margin} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  # allowance for one buffer into one clock pin over a short stub
  set buffer_delay 20.0
  set buffer_delay_fast 13.0
  set limit 200

  # registers at the worst setup end points, with their worst slack
  set registers [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [$path_end pin]]
    if {![regexp {^(.*)/(D|SI)$} $pin -> register]} {
      continue
    }
    set master [get_property [get_cells $register] ref_name]
    if {![regexp {^(DFF|SDF)} $master]} {
      continue
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $registers $register] || $slack < [dict get $registers $register]} {
      dict set registers $register $slack
    }
  }

  # the decisions are made on the present timing, before any edit clears it. A register takes
  # as many buffers as its slack needs, up to three, if both rooms hold for all of them
  set moves {}
  dict for {register slack} $registers {
    set count [expr {min(3, int(ceil(-$slack / $buffer_delay)))}]
    set count [expr {max(1, $count)}]
    set out ""
    foreach path_end [find_timing_paths -from [get_pins $register/CLK] -path_delay max -group_path_count 1] {
      set out [sta::time_sta_ui [$path_end slack]]
    }
    set hold ""
    foreach data [get_pins -quiet [list $register/D $register/SI]] {
      foreach path_end [find_timing_paths -to $data -path_delay min -group_path_count 1] {
        set value [sta::time_sta_ui [$path_end slack]]
        if {$hold eq "" || $value < $hold} {
          set hold $value
        }
      }
    }
    if {$hold eq ""} {
      puts [format "eco_skew: %s at %.1f ps setup, no hold path found, left" $register $slack]
      continue
    }
    while {$count > 0 && (($out ne "" && $out < $setup_margin + $count * $buffer_delay)
        || $hold < $count * $buffer_delay_fast)} {
      incr count -1
    }
    if {$count == 0} {
      puts [format "eco_skew: %s at %.1f ps setup, left: its own paths have %s ps of setup, its inputs %.1f ps of hold" \
        $register $slack [expr {$out eq "" ? "no path" : [format %.1f $out]}] $hold]
      continue
    }
    lappend moves [list $register $slack $out $hold $count]
  }

  foreach move $moves {
    lassign $move register slack out hold count
    set inst [sta::sta_to_db_inst [get_cells $register]]
    set clock_pin [$inst findITerm CLK]
    set name [string map {/ _ \\ "" [ _ ] _ . _ $ _} $register]
    lassign [$inst getLocation] x y
    set buffers {}
    for {set index 0} {$index < $count} {incr index} {
      set clock_net [$clock_pin getNet]
      set buffer [odb::dbInst_create $block $buffer_master skewbuf_${name}_$index]
      set net [odb::dbNet_create $block skewnet_${name}_$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $clock_net
      [$buffer findITerm Y] connect $net
      $clock_pin disconnect
      $clock_pin connect $net
      $buffer setLocation [expr {max(0, $x - [ord::microns_to_dbu 1.0] * ($index + 1))}] $y
      $buffer setPlacementStatus PLACED
      lappend buffers [$buffer getName]
    }
    puts [format "eco_skew: %s at %.1f ps setup: clock through %d buffers (its own paths %s ps, input hold %.1f ps)" \
      $register $slack $count [expr {$out eq "" ? "none" : [format %.1f $out]}] $hold]
  }
  puts "eco_skew: [llength $moves] of [dict size $registers] registers at failing end points take a later clock"
}
