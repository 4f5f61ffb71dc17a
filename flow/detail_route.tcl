# Detailed route

source flow/load.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

set reports $::env(REPORTS)
detailed_route -output_drc $reports/9_detail_route_drc.rpt -verbose 1
save_stage
