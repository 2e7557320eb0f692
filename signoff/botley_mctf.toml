include = "signoff/botley_mctf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/results/asap7/botley_mctf/base/1_2_yosys.v"
odb = "build/top/results/asap7/botley_mctf/base/6_final.odb"
gds = "build/top/results/asap7/botley_mctf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/botley_mctf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/botley_mctf_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "mctf_pll"
lef = "views/mctf_pll.lef"
lib = { slow = "views/mctf_pll_ss.lib", typical = "views/mctf_pll_tt.lib", fast = "views/mctf_pll_ff.lib" }
model = ["views/mctf_pll_model.v"]

[[macro]]
name = "mctf_grain"
lef = "build/grain/views/mctf_grain.lef"
gds = "build/grain/results/asap7/mctf_grain/base/6_final.gds"
lib = { slow = "build/grain/views/mctf_grain_slow.lib", typical = "build/grain/views/mctf_grain_typical.lib", fast = "build/grain/views/mctf_grain_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched into sixteen chains after floorplanning, eight in each level"

# scan ports: half a scan period in shift mode; in functional mode, where they carry no data,
# half a core period at scan_in and 100 ps outside at scan_out, which the partition's chains
# reach through its own port and the wire to the south pins
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# ports that the interface fixes or leaves unused
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]"]
reason = "every burst starts on a 32-byte beat boundary"

[[allow]]
what = "constant_output"
names = ["axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "bursts are at most eight beats long"

[[allow]]
what = "constant_output"
names = ["dn_data[24]", "dn_data[25]", "dn_data[26]", "dn_data[27]", "dn_data[28]", "dn_data[29]", "dn_data[30]", "dn_data[31]"]
reason = "bits 31 to 24 of a denoised beat are reserved and driven low"

[[allow]]
what = "unread_input"
names = ["blk_data[24]", "blk_data[25]", "blk_data[26]", "blk_data[27]", "blk_data[28]", "blk_data[29]", "blk_data[30]", "blk_data[31]"]
reason = "bits 31 to 24 of a block beat are reserved"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are accessed as whole words, and a transfer is told by HTRANS[1] alone (NONSEQ and SEQ are handled alike)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain steps between the core and fabric clock trees, open while the launching clock is low"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.u_fabric.bridge_request", "u_reg_bridge.u_core.bridge_ack"]
reason = "four-phase handshake of the register bridge; each level is held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.frame_done_toggle", "u_core_regs.axi_error_toggle"]
reason = "event toggles from the core, one change per event, far apart compared with two hclk cycles"

[[crossing]]
scheme = "other"
from = ["u_pll.lock"]
to = ["u_reset_ctrl.lock_lost_caught"]
reason = "a loss of lock can be shorter than an hclk period, so it sets the flop asynchronously while lock_armed is high and the pll is not held in reset; the flop is cleared in hclk only after its synchronized copy has been seen, and is read only through u_lock_lost_event_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll.lock"]
reason = "the pll's asynchronous lock into PLL_STATUS and the arming of LOCK_LOST"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.u_fabric.bridge_write", "u_reg_bridge.u_fabric.bridge_addr", "u_reg_bridge.u_fabric.bridge_wdata"]
reason = "held by the fabric from the request until the acknowledge; the core loads them only once its synchronized copy of the request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.reg_rdata"]
reason = "held by the core from its acknowledge until the next request; the fabric loads it only once its synchronized copy of the acknowledge has risen"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
reason = "system reset, asserted asynchronously and released through a two-flop synchronizer in each clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "core reset, asserted asynchronously and released through the core's two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["u_reset_ctrl.u_core_state.rst_n"]
to = ["u_reset_ctrl.core_reset_caught"]
reason = "the flop is set asynchronously by the core's reset state, because clk_core may be stopped, and is cleared in hclk only after its synchronized copy has been seen; it is read only through u_core_reset_event_sync"

[[crossing]]
scheme = "reset"
from = ["u_pll.lock", "u_reset_ctrl.u_core_state.rst_n"]
reason = "a loss of lock resets the core asynchronously; the core's reset state enters hclk through its own synchronizer"

# drop analysis at the specification's macro figures, which add to each macro's own Liberty power;
# the pll draws 3 mA from VDDA. u_grain draws the power of the partition's own run, which
# includes the figures for its memories
[power]
macro_mw.fakeram_256x64 = 1.8
macro_mw.mctf_pll = 2.1
# feed points, generated by flow/scripts/bump_sources.tcl (make bump-model)
sources.VDD = [["M9", 16.680, 12.000], ["M9", 16.680, 20.000], ["M9", 16.680, 28.000], ["M9", 26.680, 12.000], ["M9", 26.680, 20.000], ["M9", 26.680, 28.000], ["M9", 16.680, 52.000], ["M9", 16.680, 60.000], ["M9", 16.680, 68.000], ["M9", 26.680, 52.000], ["M9", 26.680, 60.000], ["M9", 26.680, 68.000], ["M9", 16.680, 100.000], ["M9", 16.680, 108.000], ["M9", 16.680, 92.000], ["M9", 26.680, 100.000], ["M9", 26.680, 108.000], ["M9", 26.680, 92.000], ["M9", 16.680, 132.000], ["M9", 16.680, 140.000], ["M9", 16.680, 148.000], ["M9", 26.680, 132.000], ["M9", 26.680, 140.000], ["M9", 26.680, 148.000], ["M9", 16.680, 172.000], ["M9", 16.680, 180.000], ["M9", 16.680, 188.000], ["M9", 26.680, 172.000], ["M9", 26.680, 180.000], ["M9", 26.680, 188.000], ["M9", 56.680, 12.000], ["M9", 56.680, 20.000], ["M9", 56.680, 28.000], ["M9", 66.680, 12.000], ["M9", 66.680, 20.000], ["M9", 66.680, 28.000], ["M9", 56.680, 52.000], ["M9", 56.680, 60.000], ["M9", 56.680, 68.000], ["M9", 66.680, 52.000], ["M9", 66.680, 60.000], ["M9", 66.680, 68.000], ["M9", 56.680, 100.000], ["M9", 56.680, 108.000], ["M9", 56.680, 92.000], ["M9", 66.680, 100.000], ["M9", 66.680, 108.000], ["M9", 66.680, 92.000], ["M9", 56.680, 132.000], ["M9", 56.680, 140.000], ["M9", 56.680, 148.000], ["M9", 66.680, 132.000], ["M9", 66.680, 140.000], ["M9", 66.680, 148.000], ["M9", 56.680, 172.000], ["M9", 56.680, 180.000], ["M9", 56.680, 188.000], ["M9", 66.680, 172.000], ["M9", 66.680, 180.000], ["M9", 66.680, 188.000], ["M9", 106.680, 12.000], ["M9", 106.680, 20.000], ["M9", 106.680, 28.000], ["M9", 96.680, 12.000], ["M9", 96.680, 20.000], ["M9", 96.680, 28.000], ["M9", 106.680, 52.000], ["M9", 106.680, 60.000], ["M9", 106.680, 68.000], ["M9", 96.680, 52.000], ["M9", 96.680, 60.000], ["M9", 96.680, 68.000], ["M9", 106.680, 100.000], ["M9", 106.680, 108.000], ["M9", 106.680, 92.000], ["M9", 96.680, 100.000], ["M9", 96.680, 108.000], ["M9", 96.680, 92.000], ["M9", 106.680, 132.000], ["M9", 106.680, 140.000], ["M9", 106.680, 148.000], ["M9", 96.680, 132.000], ["M9", 96.680, 140.000], ["M9", 96.680, 148.000], ["M9", 106.680, 172.000], ["M9", 106.680, 180.000], ["M9", 106.680, 188.000], ["M9", 96.680, 172.000], ["M9", 96.680, 180.000], ["M9", 96.680, 188.000], ["M9", 136.680, 12.000], ["M9", 136.680, 20.000], ["M9", 136.680, 28.000], ["M9", 146.680, 12.000], ["M9", 146.680, 20.000], ["M9", 146.680, 28.000], ["M9", 136.680, 52.000], ["M9", 136.680, 60.000], ["M9", 136.680, 68.000], ["M9", 146.680, 52.000], ["M9", 146.680, 60.000], ["M9", 146.680, 68.000], ["M9", 136.680, 100.000], ["M9", 136.680, 108.000], ["M9", 136.680, 92.000], ["M9", 146.680, 100.000], ["M9", 146.680, 108.000], ["M9", 146.680, 92.000], ["M9", 136.680, 132.000], ["M9", 136.680, 140.000], ["M9", 136.680, 148.000], ["M9", 146.680, 132.000], ["M9", 146.680, 140.000], ["M9", 146.680, 148.000], ["M9", 136.680, 172.000], ["M9", 136.680, 180.000], ["M9", 136.680, 188.000], ["M9", 146.680, 172.000], ["M9", 146.680, 180.000], ["M9", 146.680, 188.000], ["M9", 176.680, 12.000], ["M9", 176.680, 20.000], ["M9", 176.680, 28.000], ["M9", 186.680, 12.000], ["M9", 186.680, 20.000], ["M9", 186.680, 28.000], ["M9", 176.680, 52.000], ["M9", 176.680, 60.000], ["M9", 176.680, 68.000], ["M9", 186.680, 52.000], ["M9", 186.680, 60.000], ["M9", 186.680, 68.000], ["M9", 176.680, 100.000], ["M9", 176.680, 108.000], ["M9", 176.680, 92.000], ["M9", 186.680, 100.000], ["M9", 186.680, 108.000], ["M9", 186.680, 92.000], ["M9", 176.680, 132.000], ["M9", 176.680, 140.000], ["M9", 176.680, 148.000], ["M9", 186.680, 132.000], ["M9", 186.680, 140.000], ["M9", 186.680, 148.000], ["M9", 176.680, 172.000], ["M9", 176.680, 180.000], ["M9", 176.680, 188.000], ["M9", 186.680, 172.000], ["M9", 186.680, 180.000], ["M9", 186.680, 188.000], ["M9", 216.680, 12.000], ["M9", 216.680, 20.000], ["M9", 216.680, 28.000], ["M9", 226.680, 12.000], ["M9", 226.680, 20.000], ["M9", 226.680, 28.000], ["M9", 216.680, 52.000], ["M9", 216.680, 60.000], ["M9", 216.680, 68.000], ["M9", 226.680, 52.000], ["M9", 226.680, 60.000], ["M9", 226.680, 68.000], ["M9", 216.680, 100.000], ["M9", 216.680, 108.000], ["M9", 216.680, 92.000], ["M9", 226.680, 100.000], ["M9", 226.680, 108.000], ["M9", 226.680, 92.000], ["M9", 216.680, 132.000], ["M9", 216.680, 140.000], ["M9", 216.680, 148.000], ["M9", 226.680, 132.000], ["M9", 226.680, 140.000], ["M9", 226.680, 148.000], ["M9", 216.680, 172.000], ["M9", 216.680, 180.000], ["M9", 216.680, 188.000], ["M9", 226.680, 172.000], ["M9", 226.680, 180.000], ["M9", 226.680, 188.000], ["M9", 256.680, 12.000], ["M9", 256.680, 20.000], ["M9", 256.680, 28.000], ["M9", 266.680, 12.000], ["M9", 266.680, 20.000], ["M9", 266.680, 28.000], ["M9", 256.680, 52.000], ["M9", 256.680, 60.000], ["M9", 256.680, 68.000], ["M9", 266.680, 52.000], ["M9", 266.680, 60.000], ["M9", 266.680, 68.000], ["M9", 256.680, 100.000], ["M9", 256.680, 108.000], ["M9", 256.680, 92.000], ["M9", 266.680, 100.000], ["M9", 266.680, 108.000], ["M9", 266.680, 92.000], ["M9", 256.680, 132.000], ["M9", 256.680, 140.000], ["M9", 256.680, 148.000], ["M9", 266.680, 132.000], ["M9", 266.680, 140.000], ["M9", 266.680, 148.000], ["M9", 256.680, 172.000], ["M9", 256.680, 180.000], ["M9", 256.680, 188.000], ["M9", 266.680, 172.000], ["M9", 266.680, 180.000], ["M9", 266.680, 188.000], ["M9", 296.680, 12.000], ["M9", 296.680, 20.000], ["M9", 296.680, 28.000], ["M9", 306.680, 12.000], ["M9", 306.680, 20.000], ["M9", 306.680, 28.000], ["M9", 296.680, 52.000], ["M9", 296.680, 60.000], ["M9", 296.680, 68.000], ["M9", 306.680, 52.000], ["M9", 306.680, 60.000], ["M9", 306.680, 68.000], ["M9", 296.680, 100.000], ["M9", 296.680, 108.000], ["M9", 296.680, 92.000], ["M9", 306.680, 100.000], ["M9", 306.680, 108.000], ["M9", 306.680, 92.000], ["M9", 296.680, 132.000], ["M9", 296.680, 140.000], ["M9", 296.680, 148.000], ["M9", 306.680, 132.000], ["M9", 306.680, 140.000], ["M9", 306.680, 148.000], ["M9", 296.680, 172.000], ["M9", 296.680, 180.000], ["M9", 296.680, 188.000], ["M9", 306.680, 172.000], ["M9", 306.680, 180.000], ["M9", 306.680, 188.000]]
sources.VSS = [["M9", 33.080, 32.000], ["M9", 33.080, 40.000], ["M9", 33.080, 48.000], ["M9", 43.080, 32.000], ["M9", 43.080, 40.000], ["M9", 43.080, 48.000], ["M9", 33.080, 72.000], ["M9", 33.080, 80.000], ["M9", 33.080, 88.000], ["M9", 43.080, 72.000], ["M9", 43.080, 80.000], ["M9", 43.080, 88.000], ["M9", 33.080, 112.000], ["M9", 33.080, 120.000], ["M9", 33.080, 128.000], ["M9", 43.080, 112.000], ["M9", 43.080, 120.000], ["M9", 43.080, 128.000], ["M9", 33.080, 152.000], ["M9", 33.080, 160.000], ["M9", 33.080, 168.000], ["M9", 43.080, 152.000], ["M9", 43.080, 160.000], ["M9", 43.080, 168.000], ["M9", 33.080, 192.000], ["M9", 33.080, 200.000], ["M9", 33.080, 208.000], ["M9", 43.080, 192.000], ["M9", 43.080, 200.000], ["M9", 43.080, 208.000], ["M9", 73.080, 32.000], ["M9", 73.080, 40.000], ["M9", 73.080, 48.000], ["M9", 83.080, 32.000], ["M9", 83.080, 40.000], ["M9", 83.080, 48.000], ["M9", 73.080, 72.000], ["M9", 73.080, 80.000], ["M9", 73.080, 88.000], ["M9", 83.080, 72.000], ["M9", 83.080, 80.000], ["M9", 83.080, 88.000], ["M9", 73.080, 112.000], ["M9", 73.080, 120.000], ["M9", 73.080, 128.000], ["M9", 83.080, 112.000], ["M9", 83.080, 120.000], ["M9", 83.080, 128.000], ["M9", 73.080, 152.000], ["M9", 73.080, 160.000], ["M9", 73.080, 168.000], ["M9", 83.080, 152.000], ["M9", 83.080, 160.000], ["M9", 83.080, 168.000], ["M9", 73.080, 192.000], ["M9", 73.080, 200.000], ["M9", 73.080, 208.000], ["M9", 83.080, 192.000], ["M9", 83.080, 200.000], ["M9", 83.080, 208.000], ["M9", 113.080, 32.000], ["M9", 113.080, 40.000], ["M9", 113.080, 48.000], ["M9", 123.080, 32.000], ["M9", 123.080, 40.000], ["M9", 123.080, 48.000], ["M9", 113.080, 72.000], ["M9", 113.080, 80.000], ["M9", 113.080, 88.000], ["M9", 123.080, 72.000], ["M9", 123.080, 80.000], ["M9", 123.080, 88.000], ["M9", 113.080, 112.000], ["M9", 113.080, 120.000], ["M9", 113.080, 128.000], ["M9", 123.080, 112.000], ["M9", 123.080, 120.000], ["M9", 123.080, 128.000], ["M9", 113.080, 152.000], ["M9", 113.080, 160.000], ["M9", 113.080, 168.000], ["M9", 123.080, 152.000], ["M9", 123.080, 160.000], ["M9", 123.080, 168.000], ["M9", 113.080, 192.000], ["M9", 113.080, 200.000], ["M9", 113.080, 208.000], ["M9", 123.080, 192.000], ["M9", 123.080, 200.000], ["M9", 123.080, 208.000], ["M9", 153.080, 32.000], ["M9", 153.080, 40.000], ["M9", 153.080, 48.000], ["M9", 163.080, 32.000], ["M9", 163.080, 40.000], ["M9", 163.080, 48.000], ["M9", 153.080, 72.000], ["M9", 153.080, 80.000], ["M9", 153.080, 88.000], ["M9", 163.080, 72.000], ["M9", 163.080, 80.000], ["M9", 163.080, 88.000], ["M9", 153.080, 112.000], ["M9", 153.080, 120.000], ["M9", 153.080, 128.000], ["M9", 163.080, 112.000], ["M9", 163.080, 120.000], ["M9", 163.080, 128.000], ["M9", 153.080, 152.000], ["M9", 153.080, 160.000], ["M9", 153.080, 168.000], ["M9", 163.080, 152.000], ["M9", 163.080, 160.000], ["M9", 163.080, 168.000], ["M9", 153.080, 192.000], ["M9", 153.080, 200.000], ["M9", 153.080, 208.000], ["M9", 163.080, 192.000], ["M9", 163.080, 200.000], ["M9", 163.080, 208.000], ["M9", 193.080, 32.000], ["M9", 193.080, 40.000], ["M9", 193.080, 48.000], ["M9", 203.080, 32.000], ["M9", 203.080, 40.000], ["M9", 203.080, 48.000], ["M9", 193.080, 72.000], ["M9", 193.080, 80.000], ["M9", 193.080, 88.000], ["M9", 203.080, 72.000], ["M9", 203.080, 80.000], ["M9", 203.080, 88.000], ["M9", 193.080, 112.000], ["M9", 193.080, 120.000], ["M9", 193.080, 128.000], ["M9", 203.080, 112.000], ["M9", 203.080, 120.000], ["M9", 203.080, 128.000], ["M9", 193.080, 152.000], ["M9", 193.080, 160.000], ["M9", 193.080, 168.000], ["M9", 203.080, 152.000], ["M9", 203.080, 160.000], ["M9", 203.080, 168.000], ["M9", 193.080, 192.000], ["M9", 193.080, 200.000], ["M9", 193.080, 208.000], ["M9", 203.080, 192.000], ["M9", 203.080, 200.000], ["M9", 203.080, 208.000], ["M9", 233.080, 32.000], ["M9", 233.080, 40.000], ["M9", 233.080, 48.000], ["M9", 243.080, 32.000], ["M9", 243.080, 40.000], ["M9", 243.080, 48.000], ["M9", 233.080, 72.000], ["M9", 233.080, 80.000], ["M9", 233.080, 88.000], ["M9", 243.080, 72.000], ["M9", 243.080, 80.000], ["M9", 243.080, 88.000], ["M9", 233.080, 112.000], ["M9", 233.080, 120.000], ["M9", 233.080, 128.000], ["M9", 243.080, 112.000], ["M9", 243.080, 120.000], ["M9", 243.080, 128.000], ["M9", 233.080, 152.000], ["M9", 233.080, 160.000], ["M9", 233.080, 168.000], ["M9", 243.080, 152.000], ["M9", 243.080, 160.000], ["M9", 243.080, 168.000], ["M9", 233.080, 192.000], ["M9", 233.080, 200.000], ["M9", 233.080, 208.000], ["M9", 243.080, 192.000], ["M9", 243.080, 200.000], ["M9", 243.080, 208.000], ["M9", 273.080, 32.000], ["M9", 273.080, 40.000], ["M9", 273.080, 48.000], ["M9", 283.080, 32.000], ["M9", 283.080, 40.000], ["M9", 283.080, 48.000], ["M9", 273.080, 72.000], ["M9", 273.080, 80.000], ["M9", 273.080, 88.000], ["M9", 283.080, 72.000], ["M9", 283.080, 80.000], ["M9", 283.080, 88.000], ["M9", 273.080, 112.000], ["M9", 273.080, 120.000], ["M9", 273.080, 128.000], ["M9", 283.080, 112.000], ["M9", 283.080, 120.000], ["M9", 283.080, 128.000], ["M9", 273.080, 152.000], ["M9", 273.080, 160.000], ["M9", 273.080, 168.000], ["M9", 283.080, 152.000], ["M9", 283.080, 160.000], ["M9", 283.080, 168.000], ["M9", 273.080, 192.000], ["M9", 273.080, 200.000], ["M9", 273.080, 208.000], ["M9", 283.080, 192.000], ["M9", 283.080, 200.000], ["M9", 283.080, 208.000], ["M9", 313.080, 32.000], ["M9", 313.080, 40.000], ["M9", 313.080, 48.000], ["M9", 313.080, 72.000], ["M9", 313.080, 80.000], ["M9", 313.080, 88.000], ["M9", 313.080, 112.000], ["M9", 313.080, 120.000], ["M9", 313.080, 128.000], ["M9", 313.080, 152.000], ["M9", 313.080, 160.000], ["M9", 313.080, 168.000], ["M9", 313.080, 192.000], ["M9", 313.080, 200.000], ["M9", 313.080, 208.000]]
sources.VDDA = [["M9", 6.680, 196.896], ["M9", 6.680, 202.896], ["M9", 6.680, 208.896]]
sources.VSSA = [["M9", 17.480, 196.896], ["M9", 17.480, 202.896], ["M9", 17.480, 208.896], ["M9", 24.680, 196.896], ["M9", 24.680, 202.896], ["M9", 24.680, 208.896]]
# end of generated feed points
