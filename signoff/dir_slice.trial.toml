# Trial of a metal-only change on the 1.0 GHz slice with its spares, recorded and not shipped
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.0333]   # the base's 33.3 ps, which the locked limits keep

[[goal]]
figure = "period_ns"
max = 1.000

# A metal-only change: the same cells in the same places, fill included
[frozen]
start = "build/spares/bin1000/dir_slice/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the trial rewires spare cells in metal and via layers alone"

[power]
workload = "test=workload +period_ns=1.000"

[files]
synth = "build/dir_slice/synth/dir_slice.v"
def = "build/trial/bin1000/dir_slice/final.def"
gds = "build/trial/bin1000/dir_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_slice.func1000.sdc"]
