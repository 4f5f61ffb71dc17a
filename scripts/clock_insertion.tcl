# Clock insertion and skew from the top's clock ports to every flop and macro, slices included, and clock-path slew
# Usage: openroad -exit scripts/clock_insertion.tcl, with the inputs that flat_design.tcl names

source [file join [file dirname [info script]] flat_design.tcl]

# Limits of the specification in ps: insertion, skew
set limits {
  core_clk {595.0 100.0}
  link_clk {350.0 80.0}
}

# Clock-path slew limits as the SDC files write them, {clock-pattern limit}.
# The layout tool reads an SDC without OpenSTA's Tcl commands, so a limit
# can't be caught as it is set. A line that this doesn't read fails.
proc clock_path_limits {sdcs} {
  set limits {}
  foreach sdc $sdcs {
    set channel [open $sdc]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
      if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} continue
      if {[regexp {\s(-?[0-9.]+)\s+\[(all_clocks|get_clocks\s+([^\]]+))\]\s*$} $line -> value command names]} {
        set patterns [expr {$command eq "all_clocks" ? "*" : [string trim $names "{} "]}]
        foreach pattern $patterns {
          lappend limits $pattern $value
        }
      } else {
        lappend limits "" "[file tail $sdc]: unread line '[string trim $line]'"
      }
    }
  }
  return $limits
}

proc clock_path_limit {clock} {
  set found ""
  foreach {pattern value} $::clock_path_limits {
    if {[string match $pattern $clock] && ($found eq "" || $value < $found)} {
      set found $value
    }
  }
  return $found
}

if {[info exists ::env(FLAT_SESSION)]} {
  lassign $::env(FLAT_SESSION) mode corner task
  set ::clock_path_limits [expr {[info exists ::env(FLAT_CLOCK_PATH_LIMITS)] ? $::env(FLAT_CLOCK_PATH_LIMITS) : ""}]
  flat::load $mode $corner 1

  # Insertion and skew at the rising edge
  # Skew is the spread of the late arrivals, or of the early ones, whichever
  # is wider. Late against early would count the derate on the shared trunk,
  # which reconvergence pessimism removal takes off every real path.
  if {"insertion" in $task} {
    set sinks {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
      if {[get_property [get_cells -of_objects $pin] is_clock_gate]} continue
      dict set sinks [get_full_name $pin] $pin
    }
    dict for {cell names} [flat::macro_clock_pins] {
      foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $cell" *] {
        foreach name $names {
          foreach pin [get_pins -of_objects $inst -filter "lib_pin_name == $name"] {
            dict set sinks [get_full_name $pin] $pin
          }
        }
      }
    }
    set unclocked {}
    set spares 0
    set found {}
    dict for {name pin} $sinks {
      set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
      if {![llength $clocks]} {
        # Spare flops are clocked from their island's tie net on purpose
        set net [get_nets -quiet -of_objects $pin]
        if {[regexp {^(.*/)?spare_([0-9]+)_flop/CLK$} $name -> path island]
            && $net ne "" && [string match "*spare_${island}_lo" [get_full_name $net]]} {
          incr spares
          continue
        }
        lappend unclocked $name
        continue
      }
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      foreach clock $clocks {
        dict lappend found $clock [list $name $late $early]
      }
    }
    if {[llength $unclocked]} {
      flat::item 0 sinks/unclocked "[llength $unclocked] clock pins get no clock, first [lrange $unclocked 0 4]"
    } else {
      flat::item 1 sinks/unclocked "every one of [expr {[dict size $sinks] - $spares}] flop and macro clock pins gets a clock, and $spares spare flops are tied"
    }
    dict for {clock limit} $limits {
      lassign $limit insertion_limit skew_limit
      if {![dict exists $found $clock]} {
        flat::item 0 insertion/$clock "no flop or macro clock pin is reached"
        continue
      }
      set entries [dict get $found $clock]
      set by_late [lsort -real -index 1 $entries]
      set by_early [lsort -real -index 2 $entries]
      lassign [lindex $by_late end] latest late
      set earliest_late [lindex $by_late 0 1]
      lassign [lindex $by_early end] -> -> early_max
      lassign [lindex $by_early 0] earliest -> early
      set late_skew [expr {$late - $earliest_late}]
      set early_skew [expr {$early_max - $early}]
      set skew [expr {max($late_skew, $early_skew)}]
      set slices [llength [lsearch -all -regexp [lmap entry $entries {lindex $entry 0}] {^u_slice[0-9]+/}]]
      flat::item [expr {$late <= $insertion_limit}] insertion/$clock [format \
        "%.1f ps late (at most %.0f) at %s; earliest %.1f ps early at %s; %d sinks, %d in slices" \
        $late $insertion_limit $latest $early $earliest [llength $entries] $slices]
      flat::item [expr {$skew <= $skew_limit}] skew/$clock [format \
        "%.1f ps (at most %.0f): %.1f between late arrivals, %.1f between early ones" \
        $skew $skew_limit $late_skew $early_skew]
    }
    dict for {clock limit} $found {
      if {![dict exists $limits $clock]} {
        flat::item 0 insertion/$clock "the specification gives this clock no insertion limit"
      }
    }
  }

  # Slew at every pin of the clock network against the SDC's clock-path limit
  if {"slew" in $task} {
    set worst {}
    set over {}
    foreach pin [get_pins -hierarchical *] {
      if {![get_property $pin is_clock]} continue
      set slew [get_property $pin slew_max]
      foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        set limit [clock_path_limit $name]
        if {$limit eq ""} continue
        if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
          dict set worst $name [list $slew [get_full_name $pin] $limit]
        }
        if {$slew > $limit} {
          dict lappend over $name [get_full_name $pin]
        }
      }
    }
    if {![dict size $worst]} {
      flat::item 0 clock_slew/$mode/$corner "an SDC sets a clock-path slew limit, but none applies to a clock of this mode"
    }
    dict for {name figures} $worst {
      lassign $figures slew pin limit
      set count [expr {[dict exists $over $name] ? [llength [dict get $over $name]] : 0}]
      flat::item [expr {$count == 0}] clock_slew/$mode/$corner/$name [format \
        "worst %.1f ps at %s (at most %s); %d pins over" $slew $pin $limit $count]
    }
  }
  puts "SESSION END"
  exit 0
}

# Insertion at SS in the functional mode; slew at each corner and mode when
# an SDC limits it
set limits_set [clock_path_limits [glob -nocomplain [file join $flat::constraints *.sdc]]]
set unread [lmap {pattern value} $limits_set {expr {$pattern eq "" ? $value : [continue]}}]
foreach text $unread {
  flat::item 0 clock_slew/limit $text
}
if {[flat::check_parasitics {SS FF}] || $flat::placed} {
  set sessions {{func SS insertion}}
  if {[llength $limits_set] && ![llength $unread]} {
    set ::env(FLAT_CLOCK_PATH_LIMITS) $limits_set
    set sessions {{func SS {insertion slew}} {func FF slew} {shift SS slew} {shift FF slew}}
  }
  flat::run_sessions [info script] $sessions
}
if {![llength $limits_set]} {
  flat::item 1 clock_slew "no SDC in $flat::constraints sets set_max_transition -clock_path"
}
flat::finish
