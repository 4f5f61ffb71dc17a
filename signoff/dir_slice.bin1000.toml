# 1.0 GHz revision of the slice, a second timing ECO round on the 940 MHz layout
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.0333]   # the base's 33.3 ps, which the locked limits keep

[[goal]]
figure = "period_ns"
max = 1.000

[frozen]
start = "build/bin1000/dir_slice/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "the spare islands add flops whose clock is tied low, on no tree; nothing else may change but sizes, Vt swaps and buffers"

# Power at the revision's period
[power]
workload = "test=workload +period_ns=1.000"

# The routed layout with the spare islands added
[files]
synth = "build/dir_slice/synth/dir_slice.v"
def = "build/spares/bin1000/dir_slice/final.def"
gds = "build/spares/bin1000/dir_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_slice.func1000.sdc"]
