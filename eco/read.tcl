# Setup of a routed database at a revision's period, before any round: WNS and
# TNS by path class, and the distinct cells on the paths that miss

source flow/load.tcl
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set reports $::env(REPORTS)
set tag $::env(REPORT_TAG)
# Slacks of paths are in the libraries' unit, ps
set margin $::env(READ_MARGIN_PS)
set block [ord::get_db_block]
file mkdir $reports

# Path classes
# A path is classed by its two ends: a port, a macro (SRAM, register file or
# slice), or the first level of the register's hierarchical name.
proc end_class {pin} {
  if {[get_property $pin is_port]} {
    return "port [regsub {\[[0-9]+\]$} [regsub {[0-9]*_.*$} [get_full_name $pin] {}] {}]"
  }
  set inst [$::block findInst [get_full_name [get_property $pin instance]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    return "macro [[$inst getMaster] getName]"
  }
  set name [get_full_name [get_property $pin instance]]
  if {[regexp {^([^.]+)\.} $name -> first]} {
    return [regsub -all {\[[0-9]+\]} $first {}]
  }
  return [regsub -all {\[[0-9]+\]|\$.*$} $name {}]
}

proc logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  set cell [get_cells [$inst getName]]
  return [expr {![get_property $cell is_sequential] && ![get_property $cell is_clock_gate]}]
}

# Every endpoint under the margin, its worst path
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]
set rows {}
array set wns {}
array set tns {}
array set ends {}
array set missing {}
array set cells_all {}
array set cells_missing {}
foreach path $paths {
  set slack [get_property $path slack]
  set class "[end_class [get_property $path startpoint]] -> [end_class [get_property $path endpoint]]"
  if {![info exists wns($class)] || $slack < $wns($class)} {
    set wns($class) $slack
  }
  if {![info exists tns($class)]} {
    set tns($class) 0.0
    set ends($class) 0
    set missing($class) 0
  }
  incr ends($class)
  if {$slack < 0.0} {
    set tns($class) [expr {$tns($class) + $slack}]
    incr missing($class)
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || ![logic_cell $inst]} {
      continue
    }
    set cells_all([$inst getName]) 1
    if {$slack < 0.0} {
      set cells_missing([$inst getName]) 1
    }
  }
}

# Summary
set logic_instances 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} continue
  incr logic_instances
}
set channel [open $reports/${tag}_classes.txt w]
puts $channel [format "%-60s %9s %11s %7s %7s" class WNS_ps TNS_ps missing under]
foreach class [lsort [array names wns]] {
  puts $channel [format "%-60s %9.1f %11.1f %7d %7d" $class $wns($class) $tns($class) $missing($class) $ends($class)]
}
close $channel
puts [format "READ %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f missing_endpoints %d cells_missing %d under_margin_endpoints %d cells_under_margin %d logic_instances %d" \
  $tag [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [tcl::mathop::+ 0 {*}[lmap class [array names missing] {set missing($class)}]] \
  [array size cells_missing] [llength $paths] [array size cells_all] $logic_instances]
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/${tag}_setup.rpt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded \
  > $reports/${tag}_hold.rpt
