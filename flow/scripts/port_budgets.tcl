# Port budgets counted from the mean clock arrival.
#
# The constraints give each port delay against the register whose clock arrives nearest the
# mean (at_mean_arrival), chosen when they are read after the tree. The flow writes them with
# that register named, every later stage loads them so, and OpenSTA keeps a delay's reference
# pin when the delay is set again, so reading the constraints again changes only the values.
# As the tree is balanced, estimated again and routed, that register drifts from the mean: on
# the routed top of run 031 its clock came 37 ps before the mean at the slow corner and 24 ps
# at the fast, so the finish stage read the input paths 17 ps better than sign-off did (-2.6 ps
# against -21.3 ps at the writer's above_data[59]) and their hold 24 ps worse.
#
# port_budgets_to_mean shifts each such delay by the mean arrival less its reference
# register's arrival, at the slow corner for the late delays and at the fast corner for the
# early ones, as sign-off picks its reference at each corner. It reads the delays from the
# constraints as they stand, so a stage calls it once, after the constraints are read.
proc port_budgets_to_mean {stage} {
  set slow [lindex $::env(CORNERS) 0]
  set fast [lindex $::env(CORNERS) end]
  set file [file join $::env(RESULTS_DIR) port_budgets_$stage.sdc]
  write_sdc -no_timestamp $file
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  file delete $file

  set shifts [dict create]
  set count 0
  set referenced 0
  # the clock arrivals are read from the timing graph, which a timing update fills
  sta::worst_slack_cmd max
  foreach line $lines {
    if {[string match "set_*_delay *-reference_pin*" $line]} {
      incr referenced
    }
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]( -min| -max)? -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
          $line -> kind value clock sides pin port]} {
      continue
    }
    # a delay set for both sides is the late one at the slow corner and the early one at the fast
    set sides [expr {$sides eq "" ? {max min} : [string trim $sides " -"]}]
    foreach side $sides {
      set corner [expr {$side eq "max" ? $slow : $fast}]
      set key [list $clock $corner $pin]
      if {![dict exists $shifts $key]} {
        set vertex [lindex [[get_pins $pin] vertices] 0]
        set arrivals [::clock_arrival::at_vertex $vertex rise 1]
        if {![dict exists $arrivals $clock $corner]} {
          error "port_budgets: no $clock arrival at $corner on the reference register $pin"
        }
        set arrival [sta::time_sta_ui [dict get $arrivals $clock $corner]]
        dict set shifts $key [expr {[mean_clock_arrival $clock $corner] - $arrival}]
      }
      set shift [dict get $shifts $key]
      set delay [expr {$kind eq "input" ? $value + $shift : $value - $shift}]
      set_${kind}_delay $delay -clock [get_clocks $clock] -$side -reference_pin [get_pins $pin] [get_ports $port]
    }
    incr count
  }
  if {$count != $referenced} {
    error "port_budgets: $count of $referenced port delays with a reference pin could be read"
  }
  dict for {key shift} $shifts {
    puts [format "port_budgets: %s: port delays of %s at %s shifted by %.1f ps, the mean arrival less that of %s" \
      $stage [lindex $key 0] [lindex $key 1] $shift [lindex $key 2]]
  }
}
