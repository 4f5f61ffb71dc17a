# Global placement, timing driven

source flow/load.tcl
set_routing_layers -signal $routing_layers

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS)/4_global_place_setup.rpt
report_wns
report_tns
check_constraints
save_stage
