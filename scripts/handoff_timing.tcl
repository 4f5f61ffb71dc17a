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

# Slack at every corner against the sign-off run of the same layout
set channel [open $::env(SIGNOFF_REPORT)]
set report [read $channel]
close $channel
set tolerance $::env(SLACK_TOLERANCE)
foreach corner $corners {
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
    puts [format "%s %s %s slack %.2f ps, sign-off %.2f ps" $::env(MODE) $corner $check $slack $expected]
    if {abs($slack - $expected) > $tolerance} {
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
