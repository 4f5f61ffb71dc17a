# Port buffers, electrical repair and detailed placement

source flow/load.tcl
set_routing_layers -signal $routing_layers

# Every port that switches gets its own buffer; scan_en, whose enable pins
# fill the block, gets a tree of its own from repair.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# Setup repair
# Sizing and buffering only: pin swaps and restructuring stay out, so that
# the netlist keeps the logic of synthesis.
repair_setup
detailed_placement

# Legalizing took back about 35 ps on the slice, so a second round repairs
# from the legal placement.
estimate_parasitics -placement
repair_setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/6_detail_place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/6_detail_place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_detail_place_electrical.rpt
report_design_area
report_wns
report_tns
report_worst_slack -min
check_constraints

save_stage
set stem [file rootname $::env(OUTPUT_DB)]
write_def $stem.def
write_verilog $stem.v
