# 900 MHz base revision of the top

# The routed layout with the spare islands added
[files]
synth = "build/dir_top/synth/dir_top.v"
def = "build/spares/base/dir_top/final.def"
gds = "build/spares/base/dir_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_top.func.sdc"]

[[macro]]
name = "dir_slice"
lef = "build/spares/base/dir_slice/views/dir_slice.lef"
gds = "build/spares/base/dir_slice/final.gds"
lib = { slow = "build/spares/base/dir_slice/views/dir_slice_SS.lib", typical = "build/spares/base/dir_slice/views/dir_slice_TT.lib", fast = "build/spares/base/dir_slice/views/dir_slice_FF.lib" }
