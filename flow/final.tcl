# Final database, DEF and netlist, then timing on extracted parasitics

source flow/load.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# Extraction drops the router's patches, so the layout is written first.
set stem [file rootname $::env(OUTPUT_DB)]
save_stage
write_def $stem.def
write_verilog $stem.v

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stem.spef

set reports $::env(REPORTS)
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/final_${corner}_setup.rpt
  report_checks -corner $corner -path_delay min -group_path_count 20 -format full_clock_expanded \
    > $reports/final_${corner}_hold.rpt
  report_clock_latency -corner $corner >> $reports/final_latency.rpt
  puts "final $corner"
  report_checks -corner $corner -path_delay min_max -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area
report_tns
check_constraints
