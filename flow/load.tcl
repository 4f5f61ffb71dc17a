# Libraries, design and constraints of one stage

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  foreach lef [list {*}$::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
  }
}
foreach lib [list {*}$::env(SLOW_LIBS) {*}$::env(MACRO_LIBS)] {
  read_liberty $lib
}
if {![info exists ::env(INPUT_DB)]} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

source $::env(SETTINGS)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Constraints must cover every endpoint; a name that matches nothing fails
# the stage through its log.
proc check_constraints {} {
  set report $::env(REPORTS)/[file rootname [file tail $::env(OUTPUT_DB)]]_check_setup.rpt
  check_setup -verbose > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    error "constraints are incomplete:\n$text"
  }
}

proc save_stage {} {
  write_db $::env(OUTPUT_DB)
}
