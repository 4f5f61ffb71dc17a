# On-chip variation, both levels

# Cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so the macros take twice the derate.
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}
