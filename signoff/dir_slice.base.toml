# 900 MHz base revision of the slice

# The routed layout with the spare islands added
[frozen]
start = "build/dir_slice/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "the spare islands add flops whose clock is tied low, on no tree; nothing else may change but sizes, Vt swaps and buffers"

[files]
synth = "build/dir_slice/synth/dir_slice.v"
def = "build/spares/base/dir_slice/final.def"
gds = "build/spares/base/dir_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_slice.func.sdc"]
