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
lef = "build/grain/results/asap7/mctf_grain/base/mctf_grain.lef"
gds = "build/grain/results/asap7/mctf_grain/base/6_final.gds"
lib = { slow = "build/grain/views/mctf_grain_slow.lib", typical = "build/grain/views/mctf_grain_typical.lib", fast = "build/grain/views/mctf_grain_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched into sixteen chains after floorplanning, eight in each level"

# scan ports: half a core period in functional mode, half a scan period in shift mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
