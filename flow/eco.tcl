# Timing ECO on the routed and filled layout, for what routing left

source flow/load.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set reports $::env(REPORTS)

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/11_eco_setup_before.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/11_eco_hold_before.rpt
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "ECO: extracted setup slack %.2f ps, hold slack %.2f ps" $setup_slack $hold_slack]

# Extraction drops the router's patches, so a layout that needs no repair
# passes through as it was read.
if {$setup_slack >= 0 && $hold_slack >= $eco_hold_margin} {
  puts "ECO: nothing to repair"
  # The copy keeps the input's date, which make would take as out of date.
  file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
  file mtime $::env(OUTPUT_DB) [clock seconds]
  exit
}

# Repair on extracted parasitics
# The edits are routed incrementally, and the router then checks every net
# again, which also puts back the patches that extraction dropped.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap {*}$hold_repair_options
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/11_eco_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
check_constraints
save_stage

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/11_eco_setup_after.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/11_eco_hold_after.rpt
report_worst_slack -max
report_worst_slack -min
