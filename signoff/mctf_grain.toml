include = "signoff/mctf_grain.limits.toml"
design = "designs/mctf_grain.json"
patience = 3

[files]
synth = "build/grain/results/asap7/mctf_grain/base/1_2_yosys.v"
odb = "build/grain/results/asap7/mctf_grain/base/6_final.odb"
gds = "build/grain/results/asap7/mctf_grain/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/mctf_grain_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/mctf_grain_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched into eight chains after floorplanning"

# the rest of the top level, where the partition is tested
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "mctf_pll"
lef = "views/mctf_pll.lef"
lib = { slow = "views/mctf_pll_ss.lib", typical = "views/mctf_pll_tt.lib", fast = "views/mctf_pll_ff.lib" }
model = ["views/mctf_pll_model.v"]

# partition boundary: both sides registered, half the period for the wire between them
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# drop analysis at the specification's memory figures, added to each macro's own Liberty power
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_64x64 = 0.8
