# Memory clock pins hung on the register tree, after the tree is built

# The builder clocks the memories from leaves of their own, which share little
# of the tree with the registers that launch their address and data, so the
# derates on the rest cost hold slack at inputs that need 50 ps of hold.
# Each clock pin is moved to the deepest ungated branch that most of its
# launching registers share, through as many clock buffers as bring it
# closest to their median arrival at both corners, and stays where it was if
# none comes within the tolerance or closer. A gated branch is never taken, so every memory keeps exactly the
# clock that it had.

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_min_rise]
}

proc pin_arrival_slow {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Distance from the launching registers' medians at both corners. A pin on a
# long wire from a high branch can meet the median at FF and still come
# early at SS, where cells slow down more than wires.
proc arrival_error {name target target_slow} {
  return [expr {max(abs([pin_arrival $name] - $target), abs([pin_arrival_slow $name] - $target_slow))}]
}

# Nets from the clock port down to the last one ahead of a clock gate
proc ungated_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set path [linsert $path 0 $net]
    if {[llength [$net getBTerms]]} break
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set path {}
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $path
}

# Deepest net that at least the given share of the paths pass. The deepest
# branch that most launching registers share leaves the most of the path to
# reconvergence credit, which on the top counted for more than the last
# picoseconds of arrival.
proc shared_net {paths share} {
  set count {}
  set depth {}
  foreach path $paths {
    set level 0
    foreach net $path {
      dict incr count $net
      dict set depth $net $level
      incr level
    }
  }
  set best ""
  dict for {net passes} $count {
    if {$passes < $share * [llength $paths]} continue
    if {$best eq "" || [dict get $depth $net] > [dict get $depth $best]} {
      set best $net
    }
  }
  return $best
}

proc net_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

# Clock buffers from the anchor net to the memory's clock pin, the first at
# the anchor's driver and the rest spread along the way to the pin, so that
# the anchor net itself takes only one more input. Each trial is legalized
# before it is timed.
proc hang_clock_pin {iterm anchor count master name} {
  set x1 [[$iterm getBBox] xMin]
  set y1 [[$iterm getBBox] yMin]
  set x0 $x1
  set y0 $y1
  foreach candidate [$anchor getITerms] {
    if {[$candidate isOutputSignal]} {
      lassign [[$candidate getInst] getLocation] x0 y0
    }
  }
  set net $anchor
  set cells {}
  set master [[ord::get_db] findMaster $master]
  for {set i 0} {$i < $count} {incr i} {
    set share [expr {$count > 1 ? double($i) / ($count - 1) : 0.0}]
    set cell [odb::dbInst_create $::block $master ${name}_$i]
    $cell setLocation [expr {int($x0 + $share * ($x1 - $x0))}] [expr {int($y0 + $share * ($y1 - $y0))}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $::block ${name}_net_$i]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    lappend cells $cell
  }
  $iterm disconnect
  $iterm connect $net
  return $cells
}

proc unhang_clock_pin {iterm cells} {
  $iterm disconnect
  foreach cell [lreverse $cells] {
    set net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}

proc align_memory_clocks {masters buffer most tolerance report_file} {
  set report [open $report_file w]
  puts $report [format "%-52s %-5s %9s %9s %9s %9s %9s %7s %s" memory pin launches target before after "SS target" error buffers]
  set released {}
  set moved 0
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} continue
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      set clock_pin [get_pins "$name/$pin"]
      if {![get_property [get_property $clock_pin liberty_port] is_clock]} continue

      # Registers that launch the inputs checked against this clock pin
      set launches {}
      foreach data [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_property $data is_clock]} continue
        if {![llength [get_timing_edges -from $clock_pin -to $data]]} continue
        foreach start [get_fanin -to $data -startpoints_only] {
          if {[get_property $start is_register_clock]} {
            lappend launches [get_full_name $start]
          }
        }
      }
      set launches [lsort -unique $launches]
      if {![llength $launches]} {
        puts $report [format "%-52s %-5s %9s" $name $pin none]
        continue
      }
      set arrivals [lsort -real [lmap start $launches {pin_arrival $start}]]
      set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
      set arrivals [lsort -real [lmap start $launches {pin_arrival_slow $start}]]
      set target_slow [lindex $arrivals [expr {[llength $arrivals] / 2}]]
      set before [pin_arrival "$name/$pin"]
      set before_error [arrival_error "$name/$pin" $target $target_slow]

      # Deepest ungated net that most launching registers share
      set paths {}
      foreach start $launches {
        set register_name [join [lrange [split $start /] 0 end-1] /]
        set register [$::block findInst [string map {[ \\[ ] \\]} $register_name]]
        if {$register eq "NULL"} {
          set register [$::block findInst $register_name]
        }
        if {$register eq "NULL"} {
          error "no instance $register_name"
        }
        lappend paths [ungated_path [$register findITerm [lindex [split $start /] end]]]
      }
      set anchor [shared_net $paths 0.5]
      if {$anchor eq ""} {
        error "$name/$pin: its launching registers share no ungated clock net"
      }
      if {[lsearch -exact [ungated_path $iterm] $anchor] >= 0 && $before_error <= $tolerance} {
        puts $report [format "%-52s %-5s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %7s" $name $pin [llength $launches] $target $before $before $target_slow $before_error within]
        continue
      }

      # Chain length with the arrival closest to the target
      set old [$iterm getNet]
      set best [list keep $before [expr {$before_error + $tolerance}]]
      set trials {}
      for {set count 0} {$count <= $most} {incr count} {
        set cells [hang_clock_pin $iterm $anchor $count $buffer memclk_${moved}]
        detailed_placement
        estimate_parasitics -placement
        set arrival [pin_arrival "$name/$pin"]
        set error [arrival_error "$name/$pin" $target $target_slow]
        lappend trials [format %.1f/%.1f $arrival $error]
        if {$error < [lindex $best 2]} {
          set best [list $count $arrival $error]
        }
        unhang_clock_pin $iterm $cells
      }
      lassign $best count arrival error
      if {$count eq "keep"} {
        $iterm connect $old
        estimate_parasitics -placement
        puts $report [format "%-52s %-5s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %7s  trials %s" $name $pin [llength $launches] $target $before $before $target_slow $before_error kept $trials]
        continue
      }
      hang_clock_pin $iterm $anchor $count $buffer memclk_${moved}
      detailed_placement
      lappend released $old
      incr moved
      puts $report [format "%-52s %-5s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %7d  trials %s" $name $pin [llength $launches] $target $before $arrival $target_slow $error $count $trials]
    }
  }
  close $report
  drop_dangling $released
  estimate_parasitics -placement
  return $moved
}
