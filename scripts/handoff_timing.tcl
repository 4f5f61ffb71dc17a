# Read-back of a level's netlist with one mode's SDC and every corner's SPEF
# Inputs from the environment: DESIGN, MODE, NETLIST, SDC, SPEF (CORNER in
# the name stands for SS, TT or FF), LIBS_SS, LIBS_TT, LIBS_FF, SIGNOFF_REPORT,
# SLACK_TOLERANCE and WORK.

# The kit's libraries repeat two known warnings thousands of times
suppress_msg 1212 1140

set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)
foreach corner $corners {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(SPEF)]
}

set failed {}

# Annotation
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
puts $annotation
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
        $annotation -> count listed partial]} {
  lappend failed "annotation report not understood"
} else {
  # A driver whose net reaches no pin and no port has no parasitics to read.
  set listed [lmap line [split [string trim $listed] "\n"] { string trim $line }]
  set unannotated {}
  foreach name $listed {
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports $name]
    }
    set net [get_nets -of_objects $driver]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      lappend unannotated $name
    } else {
      puts "driver without a load, so without parasitics: $name"
    }
  }
  if {[llength $listed] != $count} {
    lappend failed "annotation report lists [llength $listed] of $count unannotated drivers"
  }
  if {[llength $unannotated] || $partial} {
    lappend failed "[llength $unannotated] unannotated and $partial partially annotated drivers"
  }
}

# Endpoints
with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints
}
puts $unconstrained
if {[string trim $unconstrained] ne ""} {
  lappend failed "unconstrained endpoints"
}

# Reference registers of the port budgets, by clock
proc reference_pins {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set pins {}
  foreach {-> clock pin} [regexp -all -inline {_delay [^\n]*-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set pins $clock $pin
  }
  return $pins
}

# Clock arrival at a register's clock pin at one corner, early or late, as
# the launch of the register's own paths reads it
proc clock_arrival {pin corner side} {
  file mkdir $::env(WORK)
  set path [file join $::env(WORK) launch_$corner.rpt]
  report_checks -scenes $corner -path_delay $side -from [get_pins $pin] -format full_clock_expanded -digits 3 > $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  set name [string map {\\ {}} $pin]
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\(} $line -> delay time where] && $where eq $name} {
      return $time
    }
  }
  return ""
}

# Slack at every corner against the sign-off run of the same layout
# The hand-off SDC counts the port budgets from one reference register for
# every corner, where sign-off picks the register nearest the mean arrival
# at each corner. Every port path then moves by the difference between the
# two registers' clock arrivals, which the comparison allows for. Without
# sign-off's effective SDC of the corner the allowance is 0.
set channel [open $::env(SIGNOFF_REPORT)]
set report [read $channel]
close $channel
set tolerance $::env(SLACK_TOLERANCE)
set handoff_references [reference_pins $::env(SDC)]
foreach corner $corners {
  set shift {max 0.0 min 0.0}
  set effective [file join [file dirname $::env(SIGNOFF_REPORT)] timing $::env(MODE) $corner effective.sdc]
  if {[file isfile $effective]} {
    dict for {clock signoff_pin} [reference_pins $effective] {
      if {![dict exists $handoff_references $clock]} {
        lappend failed "$corner: the hand-off SDC has no reference register for $clock"
        continue
      }
      set handoff_pin [dict get $handoff_references $clock]
      if {$handoff_pin eq $signoff_pin} continue
      foreach side {max min} {
        set here [clock_arrival $handoff_pin $corner $side]
        set there [clock_arrival $signoff_pin $corner $side]
        if {$here eq "" || $there eq ""} {
          lappend failed "$corner: no $side arrival at $handoff_pin or $signoff_pin"
          continue
        }
        set difference [expr {abs($here - $there)}]
        puts [format "%s %s %s reference %s against %s at sign-off: %.2f ps apart" $::env(MODE) $corner $clock $handoff_pin $signoff_pin $difference]
        dict set shift $side [expr {max([dict get $shift $side], $difference)}]
      }
    }
  }
  report_checks -scenes $corner -path_delay max -format end -group_path_count 1
  report_checks -scenes $corner -path_delay min -format end -group_path_count 1
  foreach {check side} {setup max hold min} {
    set slack [sta::worst_slack -$side -corner $corner]
    set key ${check}_slack_$::env(MODE)_${corner}_ns
    if {![regexp "\"$key\": (-?\[0-9.eE+-\]+)" $report -> expected]} {
      lappend failed "the sign-off run has no $key"
      continue
    }
    set expected [expr {$expected * 1000.0}]
    set allowed [expr {$tolerance + [dict get $shift $side]}]
    puts [format "%s %s %s slack %.2f ps, sign-off %.2f ps, allowed %.2f ps" $::env(MODE) $corner $check $slack $expected $allowed]
    if {abs($slack - $expected) > $allowed} {
      lappend failed [format "%s %s slack %.2f ps against %.2f ps at sign-off" $corner $check $slack $expected]
    }
  }
}
report_checks -path_delay max -digits 1
report_tns -max -digits 1

if {[llength $failed]} {
  puts "FAIL $::env(DESIGN) [file tail $::env(SDC)]: [join $failed {, }]"
  exit 1
}
puts "PASS $::env(DESIGN) [file tail $::env(SDC)]: netlist, SDC and SPEF of $corners read back, annotation complete, every endpoint constrained, slack as at sign-off"
