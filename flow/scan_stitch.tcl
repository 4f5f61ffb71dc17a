# Scan stitching by location, after the first global placement

source flow/load.tcl

# Clock domain of each scan flop
# The clock pin is traced back through buffers, inverters and clock gates to
# its port, which names the domain.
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

set domains {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx\d} [[$inst getMaster] getName]]} {
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_chain_map $port]} {
      error "[$inst getName] is clocked from '$port', which has no scan chain"
    }
    dict lappend domains $port $inst
  }
}

# Order by location
# A serpentine over bands of the core, cut into chains of equal length, keeps
# each chain in one part of the block.
proc serpentine {insts band} {
  set rows {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict lappend rows [expr {int($y / $band)}] [list $x $inst]
  }
  set order {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set members [lsort -integer -index 0 [dict get $rows $row]]
    if {!$forward} {
      set members [lreverse $members]
    }
    lappend order {*}[lmap member $members {lindex $member 1}]
    set forward [expr {!$forward}]
  }
  return $order
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

set band [expr {int($scan_band * $dbu)}]
set report [open $::env(REPORTS)/5_scan_chains.rpt w]
dict for {port insts} $domains {
  set chains [dict get $scan_chain_map $port]
  set order [serpentine $insts $band]
  set count [llength $chains]
  set total [llength $order]
  for {set c 0} {$c < $count} {incr c} {
    set first [expr {$c * $total / $count}]
    set last [expr {($c + 1) * $total / $count - 1}]
    set chain [lrange $order $first $last]

    # A synchronizer's first stage never ends a chain
    for {set end [expr {[llength $chain] - 1}]} {$end >= 0} {incr end -1} {
      if {![string match $sync_first_stage [[lindex $chain $end] getName]]} break
    }
    if {$end < 0} {
      error "chain [lindex $chains $c] holds only synchronizer stages"
    }
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

    set index [lindex $chains $c]
    set previous [port_net scan_in\[$index\]]
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties the scan output low: the tie goes, the chain drives it
    set out [$block findBTerm scan_out\[$index\]]
    set tied [$out getNet]
    $out disconnect
    $out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads [lmap iterm [$tied getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {![llength $loads]} {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
    puts $report "chain $index clock $port length [llength $chain]"
    foreach inst $chain {
      puts $report "  [$inst getName]"
    }
  }
}
close $report

estimate_parasitics -placement
report_wns
report_tns
check_constraints
save_stage
