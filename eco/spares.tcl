# Spare-cell islands on a routed level: fill gives way, nothing functional moves

source flow/load.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set db [ord::get_db]
set reports $::env(REPORTS)

# Islands and cells from the site picker
set islands {}
set spares {}
proc spare_island {number x y} {
  lappend ::islands $number
}
proc spare_cell {name master x y orient} {
  lappend ::spares [list $name $master $x $y $orient]
}
source $::env(SPARE_SITES)
puts "SPARES [llength $islands] islands, [llength $spares] cells"

# Fill and decap under the new cells
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lappend by_row([$box yMin]) $inst
}
set fill_removed 0
foreach spare $spares {
  lassign $spare name master x y orient
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  set x1 [expr {$x + [$cell getWidth]}]
  set kept {}
  foreach inst $by_row($y) {
    set box [$inst getBBox]
    if {[$box xMax] <= $x || [$box xMin] >= $x1} {
      lappend kept $inst
      continue
    }
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      error "$name would overlap [$inst getName] ([[$inst getMaster] getName])"
    }
    odb::dbInst_destroy $inst
    incr fill_removed
  }
  set by_row($y) $kept
}
puts "SPARES $fill_removed fill and decap cells removed"

global_route -start_incremental

# Cells, each island's inputs on its own tie-low cell
foreach spare $spares {
  lassign $spare name master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  regexp {^spare_([0-9]+)_} $name -> number
  lappend members($number) $inst
}
foreach number $islands {
  set tie [$block findInst spare_${number}_tielo]
  set net [odb::dbNet_create $block spare_${number}_lo]
  [$tie findITerm L] connect $net
  foreach inst $members($number) {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }
  puts "SPARES island $number: [llength [$net getITerms]] pins on [$net getName]"
}
global_connect

# Routing of the tie nets, then fill again
global_route -end_incremental
detailed_route -output_drc $reports/spares_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage
