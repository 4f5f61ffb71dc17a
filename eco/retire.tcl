# Way retirement: the gate-level patch on a routed slice, placed next to what
# it connects and routed incrementally. Timing is repaired in the next stage.

source flow/load.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set db [ord::get_db]
set reports $::env(REPORTS)

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc physical_only {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# A cell is dead when no output reaches a pin or a port.
proc dead {inst} {
  if {[physical_only $inst]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

proc iterm_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is unconnected"
  }
  return $net
}

proc touch {net} {
  if {$net ne "NULL"} {
    set ::touched([$net getName]) 1
  }
}

proc next_flops {net {depth 0}} {
  set result {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SI"} {
      lappend result $inst
    } elseif {$depth < 8 && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend result {*}[next_flops [$iterm getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $result
}

proc scan_successor {flop} {
  foreach load [[iterm_net $flop QN] getITerms] {
    if {[[$load getMTerm] getName] eq "SI" && [$load getInst] ne $flop} {
      return $load
    }
  }
  return ""
}

proc ungated_leaf {flop} {
  foreach iterm [[iterm_net $flop CLK] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match BUF* [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}

# Cells already unread before the patch stay, so the sweep removes only what
# the patch leaves unread.
set dead_before {}
foreach inst [$block getInsts] {
  if {[dead $inst]} {
    lappend dead_before [$inst getName]
  }
}
puts "PATCH unread cells before: [llength $dead_before]"

remove_fillers
global_route -start_incremental

# Edits
set patch_cells {}
set new_flops {}
set removed_flops {}
array set touched {}

proc patch_net {name} {
  odb::dbNet_create $::block $name
}

proc patch_cell {name master pins anchor} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  # Register names keep synthesis's escaped brackets, as the routed database has them.
  set inst [odb::dbInst_create $::block $cell [string map {[ \\[ ] \\]} $name]]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    $iterm connect [find_net $net]
    touch [find_net $net]
  }
  lappend ::patch_cells $inst
  if {$anchor ne ""} {
    set ::anchor($inst) [find_inst $anchor]
  }
}

proc patch_move {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net]
  touch [find_net $net]
}

proc patch_remove {name} {
  lappend ::removed_flops [find_inst $name]
}

proc patch_flop {name} {
  lappend ::new_flops [find_inst $name]
}

source $::env(PATCH_TCL)
puts "PATCH [llength $patch_cells] cells added, [llength $new_flops] of them flops"

# Removed flops leave their scan chain: the flop after each takes its scan input.
foreach flop $removed_flops {
  set scan_in [iterm_net $flop SI]
  set scan_out [iterm_net $flop QN]
  foreach load [$scan_out getITerms] {
    if {[$load getInst] eq $flop || ![$load isInputSignal]} continue
    set inst [$load getInst]
    set scan_step [expr {[[$load getMTerm] getName] eq "SI"}]
    if {!$scan_step && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [llength [next_flops [$iterm getNet]]] > 0} {
          set scan_step 1
        }
      }
    }
    if {$scan_step} {
      $load disconnect
      $load connect $scan_in
      touch $scan_in
    }
  }
  if {[llength [$scan_out getBTerms]] > 0} {
    error "[$flop getName] ends a scan chain"
  }
  foreach iterm [$flop getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $flop
}

# Logic left unread
set swept 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $dead_before [$inst getName]] >= 0 || ![dead $inst]} continue
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    incr swept
    set changed 1
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[info exists touched([$net getName])]} {
      unset touched([$net getName])
    }
    odb::dbNet_destroy $net
  }
}
puts "PATCH [llength $removed_flops] flops removed, $swept unread cells swept"

# Placement
# Each new cell starts at the centre of the placed cells that share its nets,
# or of its new neighbours', and the placer legalizes the new cells alone.
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend result [$other getInst]
      }
    }
  }
  return [lsort -unique $result]
}

array set placed {}
foreach inst $patch_cells {
  set placed($inst) 0
}
# A cell with an anchor, the register that it serves, starts there.
foreach inst $patch_cells {
  if {[info exists anchor($inst)]} {
    $inst setLocation {*}[$anchor($inst) getLocation]
    $inst setPlacementStatus PLACED
    set placed($inst) 1
  }
}
set pending {}
foreach inst $patch_cells {
  if {!$placed($inst)} {
    lappend pending $inst
  }
}
while {[llength $pending] > 0} {
  set left {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach other [neighbours $inst] {
      if {[info exists placed($other)] && !$placed($other)} continue
      if {[physical_only $other] && ![[$other getMaster] isBlock]} continue
      lassign [$other getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} {
      lappend left $inst
      continue
    }
    set x [expr {int(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {int(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set placed($inst) 1
  }
  if {[llength $left] == [llength $pending]} {
    error "[llength $left] patch cells have no placed neighbour"
  }
  set pending $left
}

proc legalize {insts} {
  array set moving {}
  foreach inst $insts {
    set moving($inst) 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[info exists moving($inst)] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize $patch_cells

# Clock and scan of the new flops
# Each joins the chain that is shortest at that point, right behind its flop
# nearest to the new one whose next step goes straight to a flop, on a leaf
# net of the ungated tree, so that the chains stay within one flop of each
# other and the new flop clocks every cycle. A buffer next to that flop
# drives the new step, so its wire does not load the flop's functional paths.
array set chain {}
array set chain_length {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[?([0-9]+)\]?$} [$bterm getName] -> index]} continue
  set chain_length($index) 0
  set flops [next_flops [$bterm getNet]]
  while {[llength $flops] == 1} {
    set flop [lindex $flops 0]
    if {[info exists chain($flop)]} {
      error "scan chain $index loops at [$flop getName]"
    }
    set chain($flop) $index
    incr chain_length($index)
    set flops [next_flops [iterm_net $flop QN]]
  }
  if {[llength $flops] > 1} {
    error "scan chain $index forks after $chain_length($index) flops"
  }
}
foreach index [lsort -integer [array names chain_length]] {
  puts "PATCH chain $index: $chain_length($index) flops"
}

set clock_candidates {}
foreach inst [array names chain] {
  if {[lsearch -exact $new_flops $inst] < 0 && [ungated_leaf $inst]} {
    lappend clock_candidates $inst
  }
}
set candidates {}
foreach inst [array names chain] {
  if {[lsearch -exact $new_flops $inst] < 0 && [scan_successor $inst] ne "" && [ungated_leaf $inst]} {
    lappend candidates $inst
  }
}
set scan_buffers 0
set buffers {}
foreach flop $new_flops {
  set shortest [lindex [lsort -integer [lmap index [array names chain_length] {set chain_length($index)}]] 0]
  lassign [$flop getLocation] fx fy
  set best ""
  set best_distance 0
  foreach other $candidates {
    if {$chain_length($chain($other)) != $shortest} continue
    lassign [$other getLocation] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best ne "" && $distance >= $best_distance} continue
    if {[scan_successor $other] eq ""} continue
    set best $other
    set best_distance $distance
  }
  if {$best eq ""} {
    error "no place in a chain for [$flop getName]"
  }
  # The clock comes from the ungated leaf of the flop nearest to the new one,
  # whichever chain that flop is in.
  set leaf ""
  set leaf_distance 0
  foreach other $clock_candidates {
    lassign [$other getLocation] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$leaf eq "" || $distance < $leaf_distance} {
      set leaf $other
      set leaf_distance $distance
    }
  }
  set successor [scan_successor $best]
  [$flop findITerm CLK] connect [iterm_net $leaf CLK]
  [$flop findITerm SE] connect [iterm_net $best SE]
  set step [iterm_net $best QN]
  $successor disconnect
  $successor connect [iterm_net $flop QN]
  incr scan_buffers
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] eco_retire_scan$scan_buffers]
  set buffered [odb::dbNet_create $block eco_retire_scan_net$scan_buffers]
  [$buffer findITerm A] connect $step
  [$buffer findITerm Y] connect $buffered
  [$flop findITerm SI] connect $buffered
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  lappend buffers $buffer
  touch $buffered
  set chain($flop) $chain($best)
  incr chain_length($chain($best))
  lappend candidates $flop
  touch $step
  touch [iterm_net $flop QN]
  touch [iterm_net $leaf CLK]
  touch [iterm_net $best SE]
  puts [format "PATCH flop %s into chain %s behind %s at %.1f um, leaf %s of the flop at %.1f um" [$flop getName] \
    $chain($best) [$best getName] [expr {double($best_distance) / $dbu}] [[iterm_net $leaf CLK] getName] \
    [expr {double($leaf_distance) / $dbu}]]
}
foreach index [lsort -integer [array names chain_length]] {
  puts "PATCH chain $index: $chain_length($index) flops after the patch"
}
legalize $buffers

# Routing of the changed nets
foreach name [array names touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "PATCH [array size touched] nets to route again"
global_connect
global_route -end_incremental
detailed_route -output_drc $reports/retire_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage
