# Way retirement: setup and hold repair of the patched slice on extracted
# parasitics, by sizing, Vt swaps and buffers only

source flow/load.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set reports $::env(REPORTS)
set tag $::env(REPORT_TAG)
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

proc slack_summary {} {
  format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]
}
puts "REPAIR before: [slack_summary]"
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/${tag}_before_setup.rpt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded \
  > $reports/${tag}_before_hold.rpt

# What may change
# Registers, clock gates and the clock tree keep their cells and places.
set before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell [get_cells [$inst getName]]
  if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate] || [string match clk* [$inst getName]]} {
    set_dont_touch $cell
  }
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN_PS) -sequence {size buffer vt_swap} -skip_last_gasp -copy_registers off
repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp {*}$hold_repair_options

# Only new and changed cells are legalized.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "REPAIR [llength $changed] cells added or changed"

array set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set touched([$net getName]) $net
    }
  }
}
foreach {name net} [array get touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/${tag}_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "REPAIR after: [slack_summary]"
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/${tag}_after_setup.rpt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded \
  > $reports/${tag}_after_hold.rpt
