tb/dir_ref_pkg.sv
tb/dir_tb.sv
