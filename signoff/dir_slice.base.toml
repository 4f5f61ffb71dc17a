# 900 MHz base revision of the slice

[files]
synth = "build/dir_slice/synth/dir_slice.v"
def = "build/dir_slice/final.def"
gds = "build/dir_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_slice.func.sdc"]
