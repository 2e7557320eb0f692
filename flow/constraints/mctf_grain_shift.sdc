# units: ps, fF
source /opt/signoff/sdc.tcl

set scan_period 5000.0

# clocks
# the top level's clock mux feeds scan_clk into the partition's clock pin
create_clock -name scan_clk -period $scan_period [get_ports clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# shift mode: every flop shifts
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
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

# partition boundary, half a scan period
set scan [at_mean_arrival scan_clk]

set boundary_inputs [get_ports {rst_n smp_* cfg_wr cfg_rd cfg_addr[*] cfg_wdata[*] scan_in[*]}]
set_input_delay {*}$scan -max 2500 $boundary_inputs
set_input_delay {*}$scan -min 0 $boundary_inputs
set_output_delay {*}$scan -max 2500 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
