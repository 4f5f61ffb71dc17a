# Scan chain order and stitching, shared by the stitch stage and the clock tree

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

proc scan_domains {} {
  set domains {}
  foreach inst [$::block getInsts] {
    if {[regexp {^SDFHx\d} [[$inst getMaster] getName]]} {
      set port [clock_port [$inst findITerm CLK]]
      if {![dict exists $::scan_chain_map $port]} {
        error "[$inst getName] is clocked from '$port', which has no scan chain"
      }
      dict lappend domains $port $inst
    }
  }
  return $domains
}

# Order by location
# A serpentine over bands of the core keeps each chain in one part of the
# block. Each item is {x y payload}.
proc serpentine {items band} {
  set rows {}
  foreach item $items {
    lassign $item x y
    dict lappend rows [expr {int($y / $band)}] $item
  }
  set order {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set members [lsort -integer -index 0 [dict get $rows $row]]
    if {!$forward} {
      set members [lreverse $members]
    }
    lappend order {*}[lmap member $members {lindex $member 2}]
    set forward [expr {!$forward}]
  }
  return $order
}

proc location_order {insts band} {
  return [serpentine [lmap inst $insts {list {*}[$inst getLocation] $inst}] $band]
}

# Order by clock tree
# A walk of the built tree from the clock port, depth first, keeps the flops
# of one leaf buffer together and puts leaves that share the deepest branch
# next to each other, so that most steps of a chain see only the skew of one
# leaf net and the reconvergence credit of the rest. At each branch the
# subtrees are visited from the latest clock arrival in them to the
# earliest. The step from one subtree into the next still sees the tree's
# skew, and hold repair takes those steps.
proc clock_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
}

# Returns {latest order}: the latest clock arrival below the net, and its
# flops in walk order
proc tree_walk {net band} {
  set flops {}
  set subtrees {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^SDFHx\d} $master] && $pin eq "CLK"} {
      lappend flops $inst
    } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
      lappend subtrees [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      lappend subtrees [[$inst findITerm Y] getNet]
    }
  }
  set items {}
  if {[llength $flops]} {
    set latest [tcl::mathfunc::max {*}[lmap inst $flops {clock_arrival $inst}]]
    lappend items [list $latest [location_order $flops $band]]
  }
  foreach subnet $subtrees {
    if {$subnet eq "NULL"} continue
    set item [tree_walk $subnet $band]
    if {[llength [lindex $item 1]]} {
      lappend items $item
    }
  }
  if {![llength $items]} {
    return [list 0.0 {}]
  }
  set items [lsort -real -decreasing -index 0 $items]
  set order {}
  foreach item $items {
    lappend order {*}[lindex $item 1]
  }
  return [list [lindex $items 0 0] $order]
}

proc tree_order {port band} {
  return [lindex [tree_walk [[$::block findBTerm $port] getNet] $band] 1]
}

# Stitching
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

# Once the ports have buffers, a chain starts behind the input's buffer and
# ends at the output's buffer.
proc chain_head {index} {
  set net [port_net scan_in\[$index\]]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

proc chain_tail {index} {
  set out [$::block findBTerm scan_out\[$index\]]
  set net [$out getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        return [$inst findITerm A]
      }
    }
  }
  return $out
}

# A buffer or inverter whose output lost its last load goes, and so does
# whatever fed only it.
proc drop_dangling {nets} {
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]]} continue
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads]} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set input [[$inst findITerm A] getNet]
          odb::dbInst_destroy $inst
          if {$input ne "NULL"} {
            lappend next $input
          }
        }
      }
      if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
      }
    }
    set nets $next
  }
}

# Cuts each domain's order into its chains of equal length and connects
# them. A synchronizer's first stage never ends a chain.
proc stitch_chains {orders report_file} {
  set report [open $report_file w]
  set released {}
  dict for {port order} $orders {
    set chains [dict get $::scan_chain_map $port]
    set count [llength $chains]
    set total [llength $order]
    for {set c 0} {$c < $count} {incr c} {
      set first [expr {$c * $total / $count}]
      set last [expr {($c + 1) * $total / $count - 1}]
      set chain [lrange $order $first $last]

      for {set end [expr {[llength $chain] - 1}]} {$end >= 0} {incr end -1} {
        if {![string match $::sync_first_stage [[lindex $chain $end] getName]]} break
      }
      if {$end < 0} {
        error "chain [lindex $chains $c] holds only synchronizer stages"
      }
      set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

      set index [lindex $chains $c]
      set previous [chain_head $index]
      foreach inst $chain {
        set si [$inst findITerm SI]
        set old [$si getNet]
        if {$old ne "NULL" && $old ne $previous} {
          lappend released $old
        }
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
      }

      # The RTL ties the scan output low: the tie goes, the chain drives it
      set tail [chain_tail $index]
      set old [$tail getNet]
      $tail disconnect
      $tail connect $previous
      if {$old ne "NULL" && $old ne $previous} {
        if {[llength [$old getBTerms]] == 0} {
          set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
          if {![llength $loads]} {
            foreach iterm [$old getITerms] {
              if {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
              }
            }
          }
        }
        lappend released $old
      }
      puts $report "chain $index clock $port length [llength $chain]"
      foreach inst $chain {
        puts $report "  [$inst getName]"
      }
    }
  }
  close $report
  drop_dangling [lsort -unique $released]
}
