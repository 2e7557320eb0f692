# every signal pin on the west edge, facing the filter; the clock near the top of the edge, towards the die centre
set die [[ord::get_db_block] getDieArea]
set height [ord::dbu_to_microns [$die yMax]]

set signal_pins {}
foreach term [[ord::get_db_block] getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  lappend signal_pins $name
}

set_io_pin_constraint -pin_names clk -region left:[expr {$height - 20}]-[expr {$height - 10}]
set_io_pin_constraint -pin_names $signal_pins -region left:10-[expr {$height - 25}]
