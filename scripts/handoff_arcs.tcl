set root [file normalize [file dirname [info script]]/..]
set check_name "handoff arcs"
source $root/scripts/timing_setup.tcl

set mode [setting MCTF_MODE func]
set corner [setting MCTF_CORNER slow]
set output [setting MCTF_ARCS ""]
if {$mode ni {func shift} || $corner ni {slow typical fast} || $output eq ""} {
  stop "MCTF_MODE must be func or shift, MCTF_CORNER slow, typical or fast, and MCTF_ARCS set"
}
set tag [dict get {slow SS typical TT fast FF} $corner]
set reports [file dirname [file normalize $output]]/[file rootname [file tail $output]]
file mkdir $reports
sta::set_thread_count [setting MCTF_THREADS 2]

# netlists
# the block as the chip sees it has u_grain as the partition's liberty view; the flat
# comparison links the partition's own netlist and extraction instead
set top_netlist [project_path [setting MCTF_TOP_NETLIST ""]]
set top_spef [project_path [setting MCTF_TOP_SPEF ""]]
need_file "top netlist" $top_netlist
need_file "top parasitics" $top_spef
set grain_liberty [setting MCTF_GRAIN_LIBERTY ""]
set grain_netlist [setting MCTF_GRAIN_NETLIST ""]
if {($grain_liberty eq "") == ($grain_netlist eq "")} {
  stop "set exactly one of MCTF_GRAIN_LIBERTY and MCTF_GRAIN_NETLIST"
}

# libraries
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set libs [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_${tag}_nldm_2\[12\]*.lib*]
if {[llength $libs] != 15} {
  stop "expected 15 cell libraries at $tag, found [llength $libs]"
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  lappend libs $platform/lib/NLDM/$macro.lib
}
lappend libs [project_path views/mctf_pll_[string tolower $tag].lib]
if {$grain_liberty ne ""} {
  lappend libs [project_path $grain_liberty]
}
read_libraries $libs $reports

if {$grain_netlist ne ""} {
  need_file "partition netlist" [project_path $grain_netlist]
  read_verilog [project_path $grain_netlist]
}
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes botley_mctf} message]} {
  stop "link failed: $message"
}
if {$grain_netlist ne "" && ![get_property [get_cells u_grain] is_hierarchical]} {
  stop "u_grain is not linked to the partition's netlist"
}

# constraints
# the model's constraints have clocks, case analysis, loads and exceptions, but no port
# delays, uncertainty, derates or driving cells, so every arc is the block's own
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $tag
set ::clock_tree_built 1
set sdc [project_path [setting MCTF_SDC ""]]
need_file "model constraints" $sdc
read_sdc $sdc
set_propagated_clock [all_clocks]

set loads [setting MCTF_LOADS {1.44 2.88 5.76 11.52 23.04 46.08}]
set nominal_load 5.0
set outputs {}
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] eq "output"} {
    lappend outputs $port
  }
}

proc port_vertex {port} {
  return [lindex [[sta::get_port_pin $port] vertices] 0]
}

# worst arrival of each clock's launch at a vertex, from the edge of that clock
proc clocked_arrivals {vertex rise_fall side} {
  set found {}
  set paths [$vertex path_iterator $rise_fall $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark] || [string match "*(clock*" [$path tag]]} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    set key [list $clock $edge]
    if {![dict exists $found $key] || ($side eq "max" && $time > [dict get $found $key]) ||
        ($side eq "min" && $time < [dict get $found $key])} {
      dict set found $key $time
    }
  }
  $paths finish
  return $found
}

proc read_parasitics {} {
  global top_spef grain_netlist
  read_spef $top_spef
  if {$grain_netlist ne ""} {
    read_spef -path u_grain [project_path [setting MCTF_GRAIN_SPEF ""]]
  }
}

set_load $nominal_load $outputs
read_parasitics
report_checks -path_delay min_max -group_path_count 1 -format end > $reports/nominal.rpt

set stream [open $output w]
puts $stream "# botley_mctf $mode $corner"

# the core clock leaves the block at clk_core_out, so its arcs are given against that
# pin, and the latency from the pll to the pin is taken off every one of them
set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    continue
  }
  set source [get_full_name [lindex $sources 0]]
  if {[get_ports -quiet $source] ne ""} {
    dict set references $name [list $source 0.0]
  }
}
if {$mode eq "func"} {
  set vertex [port_vertex [get_ports clk_core_out]]
  set latency ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ clk_core_out \^ \(clock} [$path tag]]} {
      set latency [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {$latency eq ""} {
    stop "no core clock arrival at clk_core_out"
  }
  dict set references clk_core [list clk_core_out $latency]
  puts $stream "mean clk_core [format %.2f [mean_clock_arrival clk_core]]"
  puts $stream "mean hclk [format %.2f [mean_clock_arrival hclk]]"
} else {
  puts $stream "mean scan_clk [format %.2f [mean_clock_arrival scan_clk]]"
}
dict for {clock reference} $references {
  puts $stream "reference $clock [lindex $reference 0] [format %.2f [lindex $reference 1]]"
}

# the edge at the partition's clock pin, which its timing view was characterized at a fixed
# value of: the worst slew at the top's driver of the pin's net, found through the wire arc into
# a load inside the partition. Those loads see the edge after the partition's own wire, which
# its view already carries, so they are not the figure; the driver's output leaves out the
# top's short stub from the driver to the pin
if {$grain_netlist ne "" && $mode eq "func"} {
  set drivers {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet u_grain/clk]] {
    if {![$pin is_leaf] || [get_property $pin direction] ne "input"} {
      continue
    }
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        lappend drivers [sta::get_full_name [$edge from_pin]]
      }
    }
    $edges finish
  }
  set drivers [lsort -unique $drivers]
  if {[llength $drivers] != 1} {
    stop "[llength $drivers] drivers found for the partition's clock pin u_grain/clk, one expected"
  }
  set worst ""
  foreach rise_fall {rise fall} {
    set slew [sta::time_sta_ui [[lindex [[get_pins [lindex $drivers 0]] vertices] 0] slew $rise_fall max]]
    if {$worst eq "" || $slew > $worst} {
      set worst $slew
    }
  }
  puts $stream "block_clock u_grain/clk [format %.2f $worst] [lindex $drivers 0]"
}

# input capacitance
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] eq "input"} {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net ne ""} {
      set capacitance [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
      puts $stream "capacitance [get_full_name $port] [format %.4f $capacitance]"
    }
  }
}

# outputs
# a load set after the parasitics is timed wrongly until they are read again, so each
# load of the table gets its own reading
set output_arcs {}
foreach load $loads {
  set_load $load $outputs
  read_parasitics
  report_checks -path_delay min_max -group_path_count 1 -format end > $reports/load_$load.rpt
  foreach port $outputs {
    set name [get_full_name $port]
    set vertex [port_vertex $port]
    foreach side {max min} {
      foreach rise_fall {rise fall} {
        dict for {key time} [clocked_arrivals $vertex $rise_fall $side] {
          lassign $key clock edge
          if {![dict exists $references $clock]} {
            continue
          }
          set time [expr {[sta::time_sta_ui $time] - [lindex [dict get $references $clock] 1]}]
          set slew [sta::time_sta_ui [$vertex slew $rise_fall $side]]
          dict lappend output_arcs [list $name $clock $edge $side $rise_fall] [format %.2f $time] [format %.2f $slew]
        }
      }
    }
  }
}
dict for {key values} $output_arcs {
  lassign $key name clock edge side rise_fall
  set reference [lindex [dict get $references $clock] 0]
  puts $stream "delay $name $reference $clock $edge $side $rise_fall [join $values ,]"
}
puts $stream "loads [join $loads ,]"

# nominal load for the inputs and for the clock output
set_load $nominal_load $outputs
read_parasitics
report_checks -path_delay min_max -group_path_count 1 -format end > $reports/inputs.rpt

# inputs
# each input in turn arrives at the ideal edge of each clock of the mode; the worst end that
# this clock captures gives the setup and hold values, and ends in another clock's domain
# fall under the crossing bounds and are left out
set launch_clocks [dict get {func {clk_core hclk} shift {scan_clk}} $mode]
foreach port [get_ports -quiet *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ne "input" || [sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  foreach launch $launch_clocks {
    set_input_delay 0 -clock $launch $port
    foreach side {max min} {
      set role [dict get {max setup min hold} $side]
      foreach rise_fall {rise fall} {
        set worst {}
        foreach end [find_timing_paths -${rise_fall}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          if {![$end is_check] || [$end is_path_delay] || [$end check_role] ne $role} {
            continue
          }
          set clock [get_name [$end target_clk]]
          if {$clock ne $launch} {
            continue
          }
          set edge [dict get {^ rise v fall} [[$end target_clk_edge] transition]]
          set arrival [sta::time_sta_ui [$end data_arrival_time]]
          set latency [sta::time_sta_ui [$end target_clk_delay]]
          set margin [sta::time_sta_ui [$end margin]]
          set offset [lindex [dict get $references $clock] 1]
          if {$side eq "max"} {
            set value [expr {$arrival - $latency + $margin + $offset}]
          } else {
            set value [expr {$latency - $arrival + $margin - $offset}]
          }
          if {![dict exists $worst $edge] || $value > [dict get $worst $edge]} {
            dict set worst $edge $value
          }
        }
        dict for {edge value} $worst {
          set reference [lindex [dict get $references $launch] 0]
          puts $stream "$role $name $reference $launch $edge $rise_fall [format %.2f $value]"
        }
      }
    }
    unset_input_delay -clock $launch $port
  }
}

# scan_clk passes the core clock mux to clk_core_out in shift
if {$mode eq "shift"} {
  set vertex [port_vertex [get_ports clk_core_out]]
  foreach side {max min} {
    foreach rise_fall {rise fall} {
      set paths [$vertex path_iterator $rise_fall $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ clk_core_out ([v^]) \(clock} [$path tag] -> mark]} {
          set slew [sta::time_sta_ui [$vertex slew $rise_fall $side]]
          set time [expr {[sta::time_sta_ui [$path arrival]] - ($mark eq "^" ? 0 : [sta::time_sta_ui [[sta::find_clock clk_core_out] time fall]])}]
          puts $stream "clock scan_clk clk_core_out $side $rise_fall [format %.2f $time] [format %.2f $slew]"
        }
      }
      $paths finish
    }
  }
}
close $stream
puts "handoff arcs: $mode $corner written to $output"
