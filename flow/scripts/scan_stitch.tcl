# eight chains stitched by location: vertical slices, each walked in a serpentine over 10 um bands
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set band [expr {10.0 * [$block getDbUnitsPerMicron]}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] < $chain_count} {
  error "scan_stitch: only [llength $flops] scan flops"
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set slice [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set ordered {}
  foreach flop $slice {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $inst $row $key]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]

  set scan_in [$block findNet "scan_in\[$chain\]"]
  set scan_out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out_port eq "NULL"} {
    error "scan_stitch: ports of chain $chain not found"
  }

  set previous $scan_in
  foreach entry $ordered {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]_qn"]
      $output connect $previous
    }
  }

  # the rtl ties scan_out low: the tie gives way to a buffer from the last flop
  set out_net [$scan_out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[llength [[[$driver findITerm [[$iterm getMTerm] getName]] getInst] getITerms]] > 0 && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $ordered end 0] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan_stitch: chain $chain has [llength $ordered] flops"
}
