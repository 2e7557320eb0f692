# units: ps, fF
source /opt/signoff/sdc.tcl

set core_period 841.75

# clocks
create_clock -name clk_core -period $core_period [get_ports clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan enable held off in functional mode, left free in the flow for hold repair
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# views for the top level are written from this file with MCTF_ABSTRACT set, without the driving cell
if {![info exists ::env(MCTF_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
}
set_load 5.0 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach macro {fakeregfile_64x64 fakeram_256x128} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    # typical-only macro views
    set_timing_derate -cell_delay -early 0.90 $cells
    set_timing_derate -cell_delay -late 1.10 $cells
  }
}

# partition boundary
# both sides of every boundary signal are registered, so the wire between the two registers gets half the period
set core [at_mean_arrival clk_core]

set boundary_inputs [get_ports {rst_n smp_* cfg_wr cfg_rd cfg_addr[*] cfg_wdata[*] scan_in[*]}]
set_input_delay {*}$core -max 420 $boundary_inputs
set_input_delay {*}$core -min 0 $boundary_inputs

# the flow leaves scan_en free so that shift paths get hold repair; it is static in this mode,
# so its tree gets the whole period
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core 0 [get_ports scan_en]
}
set_output_delay {*}$core -max 420 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
