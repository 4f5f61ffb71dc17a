# 900 MHz base revision of the top

# The layout is release 1.3's; the GDS holds the slice with the way retirement
[files]
synth = "build/dir_top/synth/dir_top.v"
def = "build/retire/base/dir_top/final.def"
gds = "build/retire/base/dir_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_top.func.sdc"]

[[macro]]
name = "dir_slice"
lef = "build/retire/base/dir_slice/views/dir_slice.lef"
gds = "build/retire/base/dir_slice/final.gds"
lib = { slow = "build/retire/base/dir_slice/views/dir_slice_SS.lib", typical = "build/retire/base/dir_slice/views/dir_slice_TT.lib", fast = "build/retire/base/dir_slice/views/dir_slice_FF.lib" }
