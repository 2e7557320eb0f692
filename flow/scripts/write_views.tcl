# timing view of a hardened level for one corner, and its abstract lef
#
# one corner a session: with several corners loaded, every view gets the slow corner's
# clock-to-output. the constraints are read with MCTF_ABSTRACT set, so that no driving cell
# is counted into the arcs.
foreach name {MCTF_ODB MCTF_SDC_FILE MCTF_CORNER MCTF_VIEWS} {
  if {![info exists ::env($name)]} {
    error "write_views: $name is not set"
  }
}
set corner $::env(MCTF_CORNER)
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
  error "write_views: unknown corner $corner"
}
set tag [dict get $corner_tags $corner]

set platform /opt/orfs/flow/platforms/asap7
set libs [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_${tag}_nldm_2\[12\]*.lib*]
if {[llength $libs] != 15} {
  error "write_views: expected 15 cell libraries at $tag, found [llength $libs]"
}
foreach lib $libs {
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# views of the level's own blocks, named with CORNER and TAG in place of the corner
if {[info exists ::env(MCTF_EXTRA_LIBS)]} {
  foreach lib $::env(MCTF_EXTRA_LIBS) {
    read_liberty [string map [list CORNER $corner TAG [string tolower $tag]] $lib]
  }
}
read_db $::env(MCTF_ODB)

if {[info exists ::env(MCTF_SPEF)]} {
  read_spef $::env(MCTF_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# after the tree the constraints propagate the clocks and count port budgets from the mean arrival
if {[info exists ::env(MCTF_CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
set ::env(MCTF_ABSTRACT) 1
source $::env(MCTF_SDC_FILE)

# the model carries the tree's latency, so no source latency is added on top
set_clock_latency -source 0 [all_clocks]

# a clock port's edge as the parent level delivers it, in ps for each corner
# ("slow 30 typical 22 fast 18"): the view's arcs are characterized from that edge and
# cannot follow another (its clock tree's first stage slows with the edge)
if {[info exists ::env(MCTF_CLOCK_TRANSITION)]} {
  if {![dict exists $::env(MCTF_CLOCK_TRANSITION) $corner] || ![info exists ::env(MCTF_CLOCK_PORT)]} {
    error "write_views: MCTF_CLOCK_TRANSITION needs MCTF_CLOCK_PORT and a value for $corner"
  }
  set clock_port [get_ports -quiet $::env(MCTF_CLOCK_PORT)]
  if {$clock_port eq ""} {
    error "write_views: no clock port $::env(MCTF_CLOCK_PORT)"
  }
  set_input_transition [dict get $::env(MCTF_CLOCK_TRANSITION) $corner] $clock_port
  puts "write_views: $::env(MCTF_CLOCK_PORT) characterized at [dict get $::env(MCTF_CLOCK_TRANSITION) $corner] ps"
}

# the edge at the other input ports, in ps for each corner: the view's scalar setup and hold
# values follow the delay of the first cells inside, which slows with the edge. In the top of
# run 031 the scan input scan_in[7] saw 78 ps at SS from a buffer far from the pin, and the
# hand-off's view of the top, with the partition characterized at a sharp edge, read its setup
# and hold 31.6 ps apart from flat timing (24.8 ps of it from this edge). The value is also
# written as each input's max_transition, so that the parent level's repair keeps its edges at
# the pins within it
if {[info exists ::env(MCTF_DATA_TRANSITION)]} {
  if {![dict exists $::env(MCTF_DATA_TRANSITION) $corner]} {
    error "write_views: MCTF_DATA_TRANSITION has no value for $corner"
  }
  set data_ports {}
  foreach port [all_inputs] {
    if {![info exists ::env(MCTF_CLOCK_PORT)] || [get_full_name $port] ne $::env(MCTF_CLOCK_PORT)} {
      lappend data_ports $port
    }
  }
  set_input_transition [dict get $::env(MCTF_DATA_TRANSITION) $corner] $data_ports
  puts "write_views: [llength $data_ports] data inputs characterized at [dict get $::env(MCTF_DATA_TRANSITION) $corner] ps"
}

file mkdir $::env(MCTF_VIEWS)
set design [[ord::get_db_block] getName]
write_timing_model $::env(MCTF_VIEWS)/${design}_$corner.lib
if {[info exists ::env(MCTF_DATA_TRANSITION)]} {
  set lib $::env(MCTF_VIEWS)/${design}_$corner.lib
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set limit [dict get $::env(MCTF_DATA_TRANSITION) $corner]
  set limited 0
  foreach port $data_ports {
    set name [get_full_name $port]
    set pattern "pin(\"$name\") \{\n      direction : input;\n"
    set at [string first $pattern $text]
    if {$at < 0} {
      error "write_views: no input pin $name in $lib"
    }
    set end [expr {$at + [string length $pattern]}]
    set text [string replace $text $at [expr {$end - 1}] "${pattern}      max_transition : $limit;\n"]
    incr limited
  }
  set stream [open $lib w]
  puts -nonewline $stream $text
  close $stream
  puts "write_views: max_transition $limit on $limited data inputs"
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(MCTF_VIEWS)/$design.lef
}
puts "write_views: $design at $corner written to $::env(MCTF_VIEWS)"
