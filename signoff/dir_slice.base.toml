# 900 MHz base revision of the slice

# The layout is release 1.3's with the way retirement patched in and the
# spare islands added, and its synthesized netlist that of the changed RTL.
[frozen]
start = "build/dir_slice/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["retired*", "s1_single*", "s1_forward*", "s1_corrected_errors*", "s1_uncorrectable_errors*", "spare_*"]
reason = "the way retirement adds the mask, parity and forward registers to the clock tree and removes the read cycle's error counts; the spare islands add flops whose clock is tied low, on no tree; nothing else may change but sizes, Vt swaps and buffers"

[files]
synth = "build/retire/synth/dir_slice.v"
def = "build/spares/base/dir_slice/final.def"
gds = "build/spares/base/dir_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_slice.func.sdc"]
