# Final database, DEF and netlist of a level with spares, then timing on extracted parasitics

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

# Constraints cover every endpoint. The spare flops' clocks are tied low on
# purpose, so their clock pins are the only unclocked ones that may stand,
# and only while each is on its island's tie net.
set report $reports/final_check_setup.rpt
check_setup -verbose > $report
set channel [open $report]
set kept {}
set spares 0
set unclocked 0
foreach line [split [string trim [read $channel]] \n] {
  if {[regexp {^\s*(spare_[0-9]+)_flop/CLK$} $line -> island]} {
    set net [[[$block findInst ${island}_flop] findITerm CLK] getNet]
    if {$net ne "NULL" && [$net getName] eq "${island}_lo"} {
      incr spares
      continue
    }
  }
  if {[regexp {There are ([0-9]+) unclocked register/latch pins} $line -> unclocked]} continue
  lappend kept $line
}
close $channel
if {$unclocked != $spares} {
  lappend kept "$unclocked unclocked register pins, $spares of them tied spare flops"
}
set text [string trim [join $kept \n]]
if {$text ne ""} {
  error "constraints are incomplete:\n$text"
}
puts "SPARES $spares spare flops with their clock tied low"
