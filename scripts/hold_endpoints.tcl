# Hold slack of every timed endpoint at one corner, as a table
# Run from the project root with DESIGN, LIBS (one corner's cells and
# macros), SDC_FILE and OUT in the environment, and either DB (laypnr, the
# global-route stage's own estimate) or NETLIST and SPEF (sta, sign-off's
# extraction). Both sides read the SDC as the flow's repair does, with the
# tree built and scan_en free.

set stage [expr {[info exists ::env(DB)] && $::env(DB) ne ""}]
set inputs [expr {$stage ? {DESIGN DB LIBS SDC_FILE OUT} : {DESIGN NETLIST SPEF LIBS SDC_FILE OUT}}]
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL inputs: $name is not set"
    exit 2
  }
}
foreach path [list {*}[expr {$stage ? [list $::env(DB)] : [list $::env(NETLIST) $::env(SPEF)]}] $::env(SDC_FILE) {*}$::env(LIBS)] {
  if {![file isfile $path]} {
    puts "FAIL inputs: no file $path"
    exit 2
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {$stage} {
  read_db $::env(DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
  read_spef $::env(SPEF)
}
set ::env(SDC_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {$stage} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[catch {estimate_parasitics -global_routing} message]} {
    puts "FAIL estimate: $message"
    exit 1
  }
}

# One line per endpoint, its worst hold path
set report $::env(OUT).rpt
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 > $report
set channel [open $report]
set text [read $channel]
close $channel
set table [open $::env(OUT) w]
set count 0
foreach line [split $text \n] {
  if {[regexp {^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin cell required arrival slack]} {
    puts $table "$pin\t$slack"
    incr count
  } elseif {[regexp {^(\S+) \((\S+)\)} $line] || [regexp {\((MET|VIOLATED)\)} $line]} {
    puts "FAIL parse: $line"
    exit 1
  }
}
close $table
if {$count == 0} {
  puts "FAIL report: no endpoint in $report"
  exit 1
}
puts "PASS $count endpoints of $::env(DESIGN) in $::env(OUT)"
