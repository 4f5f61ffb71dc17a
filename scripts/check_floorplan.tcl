# Holds a placed layout to the floorplan and scan settings of its level
# Usage: openroad -exit scripts/check_floorplan.tcl, with DEF, SETTINGS, PIN_TABLE,
# PIN_SECTION, TECH_LEF, CELL_LEFS and MACRO_LEFS in the environment

foreach lef [list {*}$::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
source $::env(SETTINGS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}
proc um {value} {
  expr {$value / double($::dbu)}
}

# Utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    fail "[$inst getName] is not placed"
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {$used / $core_area}]
lassign $utilization_window low high
puts [format "utilization %.3f (window %.2f to %.2f)" $utilization $low $high]
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.3f outside %.2f to %.2f" $utilization $low $high]
}

# Macros: count, order and orientation
# A slice's SRAMs stand west to east in the settings' orientations; a top
# names the place of each slice and its SRAMs' common orientation.
set placed {}
if {[info exists macro_orients]} {
  set placed [lmap inst $macros {expr {[[$inst getMaster] getName] eq $macro_master ? $inst : [continue]}}]
  set placed [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $placed]
  if {[llength $placed] != [llength $macro_orients]} {
    fail "[llength $placed] $macro_master macros, the floorplan has [llength $macro_orients]"
  }
  set expected [lmap inst $placed orient $macro_orients {list $inst $orient}]
} else {
  set expected {}
  dict for {name place} $slice_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no slice $name"
      continue
    }
    lappend expected [list $inst [lindex $place 2]]
  }
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $slice_master} {
      lappend expected [list $inst $regfile_orient]
    }
  }
}
foreach pair $expected {
  lassign $pair inst orient
  if {$inst eq ""} continue
  if {[$inst getOrient] ne $orient} {
    fail "[$inst getName] is [$inst getOrient], the floorplan wants $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {$macro_flush eq "north" && [$box yMax] != [$core yMax]} {
    fail "[$inst getName] is not flush with the core's north edge"
  }
}

# Channels between the macros and the core's edges stay narrow
foreach inst $placed {
  set box [$inst getBBox]
  set gap [um [expr {[$box yMin] - [$core yMin]}]]
  if {$gap > $channel_max} {
    fail [format "%s leaves a channel of %.2f um to the south edge" [$inst getName] $gap]
  }
}
if {[info exists centre_channel] && $centre_channel > $channel_max} {
  fail "the centre channel of $centre_channel um is wider than $channel_max"
}

# Keep-outs: no standard cell inside a macro's halo
set halo [expr {int(round($macro_halo * $dbu)) - 1}]
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$box xMax] && \
        [$box yMin] < [$mbox yMax] + $halo && [$mbox yMin] - $halo < [$box yMax]} {
      fail "[$inst getName] lies in the halo of [$macro getName]"
    }
  }
}

# Pins: edge and layers
# The reference is the specification's table, not pin_sides in the settings:
# a pattern there that matches nothing fools the flow and the check alike.
set pin_rows {}
if {![info exists ::env(PIN_TABLE)] || ![info exists ::env(PIN_SECTION)]} {
  fail "PIN_TABLE and PIN_SECTION must name the pin table"
} elseif {[catch {exec python3 [file join [file dirname [file normalize [info script]]] pin_table.py] \
                    $::env(PIN_TABLE) $::env(PIN_SECTION)} output]} {
  fail "the pin table can't be read: $output"
} else {
  set pin_rows [split [string trim $output] \n]
}
set row_used {}
foreach row $pin_rows {
  lassign $row pattern edge layers
  if {[dict exists $row_used $pattern]} {
    fail "the pin table names $pattern twice"
  }
  dict set row_used $pattern 0
  foreach layer $layers {
    if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} {
      fail "the pin table names $layer for $pattern, which the technology lacks"
    }
  }
}

# Without a table every port would fail on its own, so one failure stands for all
set ports [expr {[llength $pin_rows] ? [$block getBTerms] : {}}]
set edge_sides {west left east right south bottom north top}
set die [$block getDieArea]
foreach bterm $ports {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue

  # First row wins; only * is a wildcard, so brackets in bus names match literally
  set edge ""
  foreach row $pin_rows {
    lassign $row pattern row_edge row_layers
    if {[string match [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern] $name]} {
      set edge $row_edge
      set layers $row_layers
      dict set row_used $pattern 1
      break
    }
  }
  if {$edge eq ""} {
    fail "$name matches no row of the pin table"
    continue
  }

  set side [dict get $edge_sides $edge]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        fail "$name is on $layer, the pin table gives $layers"
      }
      set on [dict create \
        bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}] \
        left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}]]
      if {![dict get $on $side]} {
        fail "$name is not on the $edge edge"
      }
    }
  }
  if {!$shapes} {
    fail "$name has no pin shape"
  }
}
dict for {pattern used} $row_used {
  if {!$used} {
    fail "the pin table's $pattern matches no port"
  }
}

# Supply pins of the level
foreach net {VDD VSS} {
  set found [$block findNet $net]
  if {$found eq "NULL" || ![llength [$found getBTerms]]} {
    fail "$net has no block pin"
    continue
  }
  set layers {}
  foreach swire [$found getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  foreach layer $grid_pin_layers {
    if {![dict exists $layers $layer]} {
      fail "$net has no straps on $layer"
    }
  }
  foreach layer [dict keys $layers] {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $grid_top_layer] getRoutingLevel]} {
      fail "$net has straps on $layer, above $grid_top_layer"
    }
  }
}

# Routing layers
set top_level [[[ord::get_db_tech] findLayer [lindex [split $routing_layers -] 1]] getRoutingLevel]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] ne "END_DECODE"} {
    if {$op in {PATH JUNCTION SHORT}} {
      if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
        fail "[$net getName] is routed above $routing_layers"
        break
      }
    }
  }
}

# Scan chains
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Pins that a net reaches through buffers and inverters: {instance-or-port inversions}
proc through_buffers {net pin {inversions 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[through_buffers $out $pin [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]]
      }
    } elseif {[[$iterm getMTerm] getName] eq $pin} {
      lappend found [list $inst $inversions]
    }
  }
  return $found
}
proc chain_next {net} {
  set found {}
  foreach entry [through_buffers $net SI] {
    set object [lindex $entry 0]
    if {[string match *dbBTerm* $object] && ![string match scan_out* [$object getName]]} continue
    lappend found $object
  }
  return $found
}

set scan_flops {}
foreach inst $cells {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    fail "[$inst getName] is a [[$inst getMaster] getName], not a scan flop"
  }
}
set enable_loads {}
foreach entry [through_buffers [[$block findBTerm scan_en] getNet] SE] {
  lassign $entry inst inversions
  if {$inversions % 2} {
    fail "[$inst getName]/SE gets scan_en inverted"
  }
  dict set enable_loads $inst 1
}
set lengths {}
dict for {clock indexes} $scan_chain_map {
  foreach index $indexes {
    set in [$block findBTerm scan_in\[$index\]]
    if {$in eq "NULL" || [$in getNet] eq "NULL"} {
      fail "scan_in\[$index\] is missing or open"
      continue
    }
    set net [$in getNet]
    set length 0
    set last ""
    while {1} {
      set next [chain_next $net]
      if {[llength $next] != 1} {
        fail "chain $index forks or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
        break
      }
      set next [lindex $next 0]
      if {[string match {*dbBTerm*} $next] || [catch {$next getMaster}]} {
        if {[$next getName] ne "scan_out\[$index\]"} {
          fail "chain $index ends at [$next getName]"
        }
        break
      }
      set name [$next getName]
      if {![dict exists $scan_flops $name]} {
        fail "chain $index passes $name, which is no scan flop"
        break
      }
      if {[dict get $scan_flops $name]} {
        fail "chain $index meets $name a second time"
        break
      }
      dict set scan_flops $name 1
      set port [clock_port [$next findITerm CLK]]
      if {$port ne $clock} {
        fail "chain $index on $clock holds $name, clocked from '$port'"
      }
      if {![dict exists $enable_loads $next]} {
        fail "$name/SE is not on the scan_en tree"
      }
      incr length
      set last $next
      set net [[$next findITerm QN] getNet]
    }
    if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
      fail "chain $index ends on the synchronizer stage [$last getName]"
    }
    dict set lengths $index $length
    puts "chain $index ($clock): $length flops"
  }
}
dict for {name seen} $scan_flops {
  if {!$seen} {
    fail "$name is on no chain"
  }
}
dict for {clock indexes} $scan_chain_map {
  set counts [lmap index $indexes {expr {[dict exists $lengths $index] ? [dict get $lengths $index] : 0}}]
  if {[llength $counts] && [tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    fail "chains on $clock are unbalanced: $counts"
  }
}

# scan_en reaches its enables through a buffer tree of its own
set enable_net [[$block findBTerm scan_en] getNet]
set direct [llength [lmap iterm [$enable_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
if {$direct > $scan_enable_fanout} {
  fail "scan_en drives $direct pins straight, more than $scan_enable_fanout"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
