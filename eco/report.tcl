# Timing of a routed database on extracted parasitics, before or after a round

source flow/load.tcl
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set reports $::env(REPORTS)
set tag $::env(REPORT_TAG)
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 30 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} > $reports/${tag}_${corner}_setup.rpt
  report_checks -corner $corner -path_delay min -group_path_count 30 -endpoint_path_count 1 \
    -format full_clock_expanded > $reports/${tag}_${corner}_hold.rpt
}

# Summary lines for the round's record
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
puts [format "SUMMARY %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
  $tag [expr {$setup_wns * 1e12}] [expr {$setup_tns * 1e12}] [expr {$hold_wns * 1e12}] [expr {$hold_tns * 1e12}]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${tag}_electrical.rpt
