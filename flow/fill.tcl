# Filler and decap cells in every gap of the rows

source flow/load.tcl

filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage
