# Sign-off of the top level with four copies of the hardened slice
include = ["signoff/dir_top.limits.toml", "signoff/dir_top.$variant.toml"]
name = "dir_top-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/dir_top/synth/dir_top.v"
def = "build/dir_top/final.def"
gds = "build/dir_top/final.gds"

[[macro]]
name = "dir_slice"
lef = "build/dir_slice/views/dir_slice.lef"
gds = "build/dir_slice/final.gds"
lib = { slow = "build/dir_slice/views/dir_slice_SS.lib", typical = "build/dir_slice/views/dir_slice_TT.lib", fast = "build/dir_slice/views/dir_slice_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dir_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added by the layout flow after synthesis"

# Test ports: the tester's budget is that of the home agent's ports
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
