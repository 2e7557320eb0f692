# units: ps, fF
source /opt/signoff/sdc.tcl

set core_period 841.75
set fabric_period 2500.0
set reference_period 6734.0

# clocks
create_clock -name ref_clk -period $reference_period [get_ports ref_clk]
create_clock -name clk_core -period $core_period [get_pins u_pll/clk_out]
create_clock -name hclk -period $fabric_period [get_ports hclk]

# the neighbours balance to this copy of the core clock
create_generated_clock -name clk_core_out -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports clk_core_out]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# functional mode: both clock muxes pass the functional clocks
set_case_analysis 0 [get_ports scan_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan enable held off in functional mode, left free in the flow for hold repair
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 5.0 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram_256x128} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    # typical-only macro views
    set_timing_derate -cell_delay -early 0.90 $cells
    set_timing_derate -cell_delay -late 1.10 $cells
  }
}

# clk_core interfaces
set core [at_mean_arrival clk_core]

set blk_in [get_ports {blk_data[*] blk_valid}]
set_input_delay {*}$core -max 547 $blk_in
set_input_delay {*}$core -min 0 $blk_in
set_output_delay {*}$core -max 547 [get_ports blk_ready]
set_output_delay {*}$core -min 0 [get_ports blk_ready]

set mv_in [get_ports {mv_data[*] mv_sof mv_valid}]
set_input_delay {*}$core -max 380 $mv_in
set_input_delay {*}$core -min 0 $mv_in
set_output_delay {*}$core -max 380 [get_ports mv_ready]
set_output_delay {*}$core -min 0 [get_ports mv_ready]

set axi_in [get_ports {axi_arready axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_out [get_ports {axi_araddr[*] axi_arlen[*] axi_arvalid axi_rready}]
set_input_delay {*}$core -max 340 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 340 $axi_out
set_output_delay {*}$core -min 0 $axi_out

set_input_delay {*}$core -max 380 [get_ports dn_ready]
set_input_delay {*}$core -min 0 [get_ports dn_ready]
set_output_delay {*}$core -max 380 [get_ports {dn_data[*] dn_valid}]
set_output_delay {*}$core -min 0 [get_ports {dn_data[*] dn_valid}]

# scan ports idle in this mode. scan_in is held to half a core period. scan_out carries no
# data here, and the partition's eight chains reach it through the partition's own port and
# about 150 um of wire, so it gets a 100 ps outside budget: bounded, but not a half-period port
set scan_in_ports [get_ports {scan_in[*]}]
set_input_delay {*}$core -max 420 $scan_in_ports
set_input_delay {*}$core -min 0 $scan_in_ports

# the flow leaves scan_en free so that shift paths get hold repair; it is static in this mode,
# so its tree gets the whole period
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core 0 [get_ports scan_en]
}
set_output_delay {*}$core -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# hclk interfaces
set fabric [at_mean_arrival hclk]

set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$fabric -max 1250 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1250 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# asynchronous resets
# both enter through reset synchronizers and the output reset gates, so they are bounded to one core period
set reset_ports [get_ports {hresetn core_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
set_false_path -hold -from $reset_ports

# clock domain crossings
# core and fabric registers meet only through two-flop synchronizers and the held bridge fields, so each
# direction is bounded to the faster period instead of being cut
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# the pll lock output is asynchronous and feeds a synchronizer in each domain, the core's
# reset and the set of the LOCK_LOST flop; its Liberty arc starts at ref_clk, so the bound
# runs through the pin
set_max_delay -ignore_clock_latency $core_period -through [get_pins u_pll/lock]
set_false_path -hold -through [get_pins u_pll/lock]

# the pll takes its code at the first ref_clk edge after its reset falls, and PLL_CTRL moves
# the code at least one hclk cycle ahead of the reset, so the code is bounded to that cycle
set_max_delay -ignore_clock_latency $fabric_period -to [get_pins {u_pll/code[*]}]
