# Global route, then repair on the routes' parasitics

source flow/load.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $route_adjustment
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# Overflow stops the stage: global_route runs without -allow_congestion.
set reports $::env(REPORTS)
global_route -congestion_report_file $reports/8_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routes
# The repaired netlist is routed again from scratch, which took a second
# here and leaves no net without a guide.
repair_design
repair_setup
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/8_global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/8_global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/8_global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_global_route_electrical.rpt
foreach corner {slow fast} {
  report_clock_latency -corner $corner >> $reports/8_global_route_latency.rpt
}
report_design_area
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
check_constraints
save_stage
