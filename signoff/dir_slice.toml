# Sign-off of the slice partition; the variant picks the revision
include = ["signoff/dir_slice.limits.toml", "signoff/dir_slice.$variant.toml"]
name = "dir_slice-$variant"
design = "designs/dir_slice.json"

[vars]
variant = "base"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# The slice is tested where it stands, in the top's bench, which needs the
# top's memories too
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added by the layout flow after synthesis"

# Partition port budgets: every slice port is registered inside, so the top
# takes 60% of the period for its own register, the spine and the crossbars
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"
