set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef views/mctf_pll.lef

define_corners ss tt ff
foreach corner {ss tt ff} {
  read_liberty -corner $corner views/mctf_pll_$corner.lib
}

# abstract
set master [[ord::get_db] findMaster mctf_pll]
if {$master == "NULL"} {
  error "mctf_pll missing from the lef"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
if {$width != 28.0 || $height != 24.0} {
  error "mctf_pll is $width by $height"
}
set pins {}
foreach mterm [$master getMTerms] {
  lappend pins "[$mterm getName]:[$mterm getSigType]"
}
foreach expected {ref_clk:CLOCK clk_out:CLOCK lock:SIGNAL reset:SIGNAL code\[0\]:SIGNAL code\[11\]:SIGNAL VDDA:POWER VSSA:GROUND} {
  if {[lsearch -exact $pins $expected] < 0} {
    error "pin $expected missing from the lef"
  }
}
if {[llength $pins] != 18} {
  error "mctf_pll has [llength $pins] pins"
}

# liberty, linked in a one-instance netlist with the core clock on the pll output
read_verilog tb/unit/control/pll_top.v
link_design pll_top
create_clock -name clk_core -period 0.84175 [get_pins u_pll/clk_out]
# ideal clock nets are skipped by the capacitance check, so propagate
set_propagated_clock [all_clocks]
foreach corner {ss tt ff} {
  set cell [get_lib_cells mctf_pll_$corner/mctf_pll]
  if {[get_property $cell area] != 672} {
    error "area at $corner"
  }
}

# the 12 fF limit on clk_out is seen at every corner
set_load 20 [get_ports clk_out]
foreach corner {ss tt ff} {
  with_output_to_variable report [list report_check_types -max_capacitance -violators -corner $corner]
  if {![regexp {u_pll/clk_out\s+12\.00} $report]} {
    puts $report
    error "max_capacitance of clk_out not found at $corner"
  }
}
puts "views loaded: $width x $height um, [llength $pins] pins, [llength [get_libs mctf_pll_*]] corners"
