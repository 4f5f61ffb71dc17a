# The top with its four slices linked flat, one session a mode and corner
# Inputs from the environment: SLICE_NETLIST, TOP_NETLIST, SLICE_SPEF and
# TOP_SPEF (the word CORNER in a name stands for SS or FF), SLOW_LIBS,
# FAST_LIBS, MACRO_LIBS, WORK, and optionally CONSTRAINTS and PLACED=1.

namespace eval flat {
  variable work [file normalize $::env(WORK)]
  variable constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
  variable placed [expr {[info exists ::env(PLACED)] && $::env(PLACED) eq "1"}]
  variable items {}
}

proc flat::item {status name text} {
  set word [expr {$status ? "PASS" : "FAIL"}]
  puts "$word $name: $text"
  lappend ::flat::items $word
}

proc flat::spef {level corner} {
  set variable [string toupper $level]_SPEF
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return ""
  }
  string map [list CORNER $corner] $::env($variable)
}

# Parasitics of both levels at each corner; a development run reads none
proc flat::check_parasitics {corners} {
  variable placed
  if {$placed} {
    item 0 parasitics "development run on the placed netlists: no SPEF is read, so no figure here signs anything off"
    return 0
  }
  set complete 1
  foreach corner $corners {
    foreach level {slice top} {
      set path [spef $level $corner]
      if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
        item 0 parasitics/$level/$corner "no SPEF at '$path'"
        set complete 0
      } else {
        item 1 parasitics/$level/$corner $path
      }
    }
  }
  return $complete
}

proc flat::liberty {corner} {
  set names [expr {$corner eq "SS" ? "SLOW_LIBS" : "FAST_LIBS"}]
  return [list {*}$::env($names) {*}$::env(MACRO_LIBS)]
}

# Clock pins of each macro, {cell {pin ...}}, as its Liberty marks them.
# Without LEF the session can't tell a macro by its class, and a macro's
# second clock pin need not count as a register clock.
proc flat::macro_clock_pins {} {
  set found {}
  foreach lib $::env(MACRO_LIBS) {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set cell ""
    set pin ""
    foreach line [split $text \n] {
      if {[regexp {^\s*cell\s*\(\s*"?([^)"\s]+)"?\s*\)} $line -> cell]} {
        dict set found $cell {}
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^)"\s]+)"?\s*\)} $line -> pin]} {
      } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*clock\s*:\s*true} $line]} {
        dict lappend found $cell $pin
      }
    }
  }
  return $found
}

# Libraries, both netlists, the mode's SDC and both levels' SPEF
proc flat::load {mode corner propagated} {
  variable constraints
  variable placed
  foreach lib [liberty $corner] {
    read_liberty $lib
  }
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design dir_top

  variable slices [get_cells -filter "ref_name == dir_slice" *]
  if {[llength $slices] != 4} {
    item 0 link/$mode/$corner "[llength $slices] instances of dir_slice, the top has four"
  }

  set ::clock_tree_built $propagated
  # The functional mode's SDC names the revision's period
  set sdc dir_top.$mode.sdc
  if {$mode eq "func" && [info exists ::env(FLAT_FUNC_SDC)]} {
    set sdc $::env(FLAT_FUNC_SDC)
  }
  read_sdc [file join $constraints $sdc]

  if {!$placed} {
    read_spef [spef top $corner]
    foreach slice $slices {
      read_spef -path [get_full_name $slice] [spef slice $corner]
    }
    # Read the top's SPEF again, because a load that the SDC sets after the
    # parasitics is timed wrongly until they are read once more.
    read_spef [spef top $corner]
    annotation $mode $corner
  }
}

# Every driver with a load has parasitics. A driver whose net has no load
# has no wire in the SPEF, and is only listed.
proc flat::annotation {mode corner} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    item 0 annotation/$mode/$corner "no count of unannotated drivers in: [string trim $text]"
    return
  }
  set loaded {}
  set unloaded {}
  set names 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    incr names
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      lappend loaded "$name (not found)"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    if {$net ne ""} {
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                   [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $loads]} {
      lappend loaded $name
    } else {
      lappend unloaded $name
    }
  }
  if {$names < $listed} {
    item 0 annotation/$mode/$corner "$listed unannotated drivers counted, $names listed"
  } elseif {[llength $loaded]} {
    item 0 annotation/$mode/$corner "[llength $loaded] drivers with loads have no parasitics: [lrange $loaded 0 9]"
  } elseif {[llength $unloaded]} {
    item 1 annotation/$mode/$corner "every driver with a load has parasitics; [llength $unloaded] drive no load: $unloaded"
  } else {
    item 1 annotation/$mode/$corner "every driver has parasitics"
  }
}

# Sessions run side by side in fresh copies of the same tool. Each prints its
# verdict lines and a last line of its own, so that a session that crashed
# or stopped early fails.
proc flat::copy_output {channel log} {
  puts -nonewline $log [read $channel]
  if {[eof $channel]} {
    fconfigure $channel -blocking 1
    catch {close $channel}
    close $log
    incr ::flat::running -1
  }
}

proc flat::run_sessions {script sessions {threads 4}} {
  variable work
  variable running 0
  foreach corner [lsort -unique [lmap session $sessions {lindex $session 1}]] {
    liberty $corner
  }
  set queue $sessions
  set logs {}
  while {[llength $queue] || $running} {
    if {[llength $queue] && $running < $threads} {
      set queue [lassign $queue session]
      set log [file join $work session_[join [lrange $session 0 1] _].log]
      lappend logs $session $log
      set ::env(FLAT_SESSION) $session
      set channel [open "|[list [info nameofexecutable] -threads 1 -no_splash -no_init -exit $script 2>@1]" r]
      unset ::env(FLAT_SESSION)
      fconfigure $channel -blocking 0
      fileevent $channel readable [list flat::copy_output $channel [open $log w]]
      incr running
      continue
    }
    vwait ::flat::running
  }
  foreach {session log} $logs {
    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel
    set finished 0
    foreach line $lines {
      if {[regexp {^(PASS|FAIL) } $line -> word]} {
        puts $line
        lappend ::flat::items $word
      } elseif {$line eq "SESSION END"} {
        set finished 1
      }
    }
    if {!$finished} {
      item 0 session/[join [lrange $session 0 1] /] "did not finish, see $log"
    }
  }
}

proc flat::finish {} {
  set passed [llength [lsearch -all $::flat::items PASS]]
  set failed [llength [lsearch -all $::flat::items FAIL]]
  puts "$passed passed, $failed failed"
  exit [expr {$failed || !$passed ? 1 : 0}]
}
