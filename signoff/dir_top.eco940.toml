# 940 MHz revision of the top, a timing ECO on the base layout
# The locked home-agent budget of 40% of the period gives 426 ps here.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.064
uncertainty_ns = [0.008, 0.0333]   # the base's 3%, which the locked limits keep

[[goal]]
figure = "period_ns"
max = 1.064

[frozen]
start = "build/dir_top/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "only sizes, Vt swaps and buffers may change in the ECO rounds; the spare islands add flops whose clock is tied low, on no tree"

# Power at the revision's period
[power]
workload = "test=workload +period_ns=1.064"

# The synthesized netlist is the base's; the routed layout has the spare
# islands added
[files]
synth = "build/dir_top/synth/dir_top.v"
def = "build/spares/eco940/dir_top/final.def"
gds = "build/spares/eco940/dir_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_top.func940.sdc"]

[[macro]]
name = "dir_slice"
lef = "build/spares/eco940/dir_slice/views/dir_slice.lef"
gds = "build/spares/eco940/dir_slice/final.gds"
lib = { slow = "build/spares/eco940/dir_slice/views/dir_slice_SS.lib", typical = "build/spares/eco940/dir_slice/views/dir_slice_TT.lib", fast = "build/spares/eco940/dir_slice/views/dir_slice_FF.lib" }
