# 900 MHz base revision of the top

[files]
synth = "build/dir_top/synth/dir_top.v"
def = "build/dir_top/final.def"
gds = "build/dir_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_top.func.sdc"]

[[macro]]
name = "dir_slice"
lef = "build/dir_slice/views/dir_slice.lef"
gds = "build/dir_slice/final.gds"
lib = { slow = "build/dir_slice/views/dir_slice_SS.lib", typical = "build/dir_slice/views/dir_slice_TT.lib", fast = "build/dir_slice/views/dir_slice_FF.lib" }
