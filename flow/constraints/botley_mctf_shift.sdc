# units: ps, fF
source /opt/signoff/sdc.tcl

set scan_period 5000.0

# clocks
# both clock muxes select scan_clk, and the pll is held in reset
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
create_generated_clock -name clk_core_out -source [get_ports scan_clk] -divide_by 1 [get_ports clk_core_out]
# the fabric registers take scan_clk through their own mux and a tree about 450 ps shorter than
# the core's. Their copy is a clock of its own, so that the bus ports count from the registers
# that launch and capture them
create_generated_clock -name scan_clk_fabric -combinational -source [get_ports scan_clk] [get_pins u_fabric_clock_mux/u_mux/Y]
# the reference clock may run while the pll is held in reset; it clocks only the pll's lock output
create_clock -name ref_clk -period 6734.0 [get_ports ref_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# shift mode: both clock muxes pass scan_clk
set_case_analysis 1 [get_ports scan_mode]
# every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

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

# scan_clk interfaces
set scan [at_mean_arrival scan_clk]

set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$scan -max 2500 $scan_inputs
set_input_delay {*}$scan -min 0 $scan_inputs
set_output_delay {*}$scan -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]

# functional ports, half a scan period
set functional_inputs [get_ports {blk_data[*] blk_valid mv_data[*] mv_sof mv_valid axi_arready axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid dn_ready}]
set functional_outputs [get_ports {blk_ready mv_ready axi_araddr[*] axi_arlen[*] axi_arvalid axi_rready dn_data[*] dn_valid}]
set_input_delay {*}$scan -max 2500 $functional_inputs
set_input_delay {*}$scan -min 0 $functional_inputs
set_output_delay {*}$scan -max 2500 $functional_outputs
set_output_delay {*}$scan -min 0 $functional_outputs

# bus ports, half a scan period from the fabric registers
set fabric [at_mean_arrival scan_clk_fabric]

set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$fabric -max 2500 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 2500 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# asynchronous resets
set reset_ports [get_ports {hresetn core_rst_n}]
# both enter through reset synchronizers and the output reset gates, so they are bounded to one scan period
set_max_delay -ignore_clock_latency $scan_period -from $reset_ports
# no hold check on an asynchronous input
set_false_path -hold -from $reset_ports

# the pll lock output is asynchronous and feeds a synchronizer in each domain, the core's
# reset and the set of the LOCK_LOST flop; its Liberty arc starts at ref_clk, so the bound
# runs through the pin
set_max_delay -ignore_clock_latency $scan_period -through [get_pins u_pll/lock]
set_false_path -hold -through [get_pins u_pll/lock]

# the register bridge's core side takes the fabric's request, address, write flag and data
# across the two copies of scan_clk, whose trees end about 450 ps apart. The exception
# holds for hold checks from the fabric's copy only, and only at these D pins:
# - reg_addr, reg_wdata and reg_write are scan flops (SDFH) whose SE is scan_en
#   (flow/scripts/scan_replace.tcl); with scan_en at 1 their next state is SI, so their D
#   pins sample nothing while the chains shift
# - the request synchronizer's first stage is kept out of the chains (scan_replace.tcl), and
#   every scan input is driven by its chain's predecessor, a lockup latch or a scan_in port,
#   through the buffers that repair adds (flow/scripts/scan_stitch.tcl), so what that stage
#   takes during shift reaches no chain
# the paths stay timed in func mode as the bridge's crossing. A capture pulse that both
# copies share does not meet hold on them; the integration notes say so
set bridge_capture [get_pins {u_reg_bridge/u_core/reg_addr*/D u_reg_bridge/u_core/reg_wdata*/D \
  u_reg_bridge/u_core/reg_write*/D u_reg_bridge/u_core/u_request_sync/meta*/D}]
set_false_path -hold -from [get_clocks scan_clk_fabric] -to $bridge_capture
