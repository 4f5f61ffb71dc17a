# Libraries, design and constraints of one stage

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  foreach lef [list {*}$::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
  }
}
# From the clock tree on, the slow corner is timed for setup and the fast one
# for hold in the same session.
if {[info exists ::env(CORNERS)]} {
  define_corners {*}$::env(CORNERS)
  foreach lib [list {*}$::env(SLOW_LIBS) {*}$::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [list {*}$::env(FAST_LIBS) {*}$::env(FAST_MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [list {*}$::env(SLOW_LIBS) {*}$::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}
if {![info exists ::env(INPUT_DB)]} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

source $::env(SETTINGS)

# Hold recovery of release 1.2, unless the make flow passes RECOVERY=0 for
# release 1.1's; the tool's own repair options come from its hook.
set recovery [expr {[info exists ::env(FLOW_RECOVERY)] && $::env(FLOW_RECOVERY) eq "1"}]
set hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
# scan_en and scan_mode are held constant in every sign-off mode, but the flow
# leaves them free so that both the functional and the shift paths get
# repaired. Paths that start at them are timed by no mode, and once the port
# budgets count from the tree's latency their setup would only draw repair.
if {[info exists ::env(CORNERS)] && [info exists ::env(SDC_SCAN_FREE)]} {
  set_false_path -setup -from [get_ports -quiet {scan_en scan_mode}]
}
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform estimates clock wires at 51 ohm/um, but the trees run on M5
# and M6 (19 and 12), so clock estimates take M5's values.
set_wire_rc -clock -layer M5
set_dont_use $::env(LAYOUT_DONT_USE)
if {[info exists clock_gate_dont_use]} {
  set_dont_use $clock_gate_dont_use
}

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

# Reads into stage 1
# Setup repair with the logic from the SRAM reads to the stage-1 registers
# that the settings name taken as slower than it is, and without threshold
# swaps, so that the base leaves those paths margin and cells to swap for
# the later revisions. Sign-off's constraints are unchanged.
proc repair_setup {} {
  if {![info exists ::read_cone_endpoints]} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap
    return
  }
  set block [ord::get_db_block]
  set pins [get_pins [lmap pattern $::read_cone_endpoints {string cat $pattern /D}]]
  set cells {}
  foreach cell [get_fanin -to $pins -only_cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [get_property $cell is_sequential]} {
      continue
    }
    lappend cells $cell
  }
  set_timing_derate -late -cell_delay $::read_cone_derate $cells
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_vt_swap

  # Back to the constraints' late derate of 5%
  set_timing_derate -late -cell_delay 1.05 $cells
  repair_timing -setup -setup_margin 0 -skip_pin_swap
}

proc save_stage {} {
  write_db $::env(OUTPUT_DB)
}
