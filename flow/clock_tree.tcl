# Clock tree, then setup and hold repair on the propagated clocks

source flow/load.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
estimate_parasitics -placement

# Clock wires
# Every net of the tree keeps double spacing to its neighbours.
create_ndr -name clock_double -spacing *2

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -apply_ndr full

# Trunk
# Where the settings ask for a trunk, the tree must run from the clock port
# through single buffers to within a tolerance of the die's centre before it
# first branches, so that the whole line is common to every sink; the stage
# stops if it does not.
if {[info exists clock_trunk_ports]} {
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
  foreach clock $clock_trunk_ports {
    set net [[$block findBTerm $clock] getNet]
    set trunk {}
    while {1} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      lappend trunk $inst
      set net [[$inst findITerm Y] getNet]
    }
    if {![llength $trunk]} {
      error "$clock branches at its port"
    }
    # The builder puts the first branch at the middle of the sinks, which
    # lay up to 20 um west of the centre; its buffer moves onto the centre
    # line, and legalizing and repair follow.
    set last [lindex $trunk end]
    set built_x [expr {[lindex [$last getLocation] 0] / double($dbu)}]
    $last setLocation [expr {int($centre_x * $dbu)}] [lindex [$last getLocation] 1]
    set end_x [expr {[lindex [$last getLocation] 0] / double($dbu)}]
    puts [format "Trunk of %s: %d buffers, first branch built at x %.1f um, moved to %.1f um, die centre %.1f um" \
      $clock [llength $trunk] $built_x $end_x $centre_x]
    if {abs($end_x - $centre_x) > $clock_trunk_tolerance} {
      error "the trunk of $clock branches [format %.1f [expr {abs($end_x - $centre_x)}]] um from the die's centre"
    }
  }
}

# Constraints on the tree
# Port budgets count from the registers' mean clock arrival, so the SDC is
# read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set reports $::env(REPORTS)

# Memory clocks and scan order on the tree
# In the recovered flow the memories' clock pins move next to the registers
# that launch into them, and the chains are stitched again in the order of
# the tree, before any hold repair.
if {$recovery} {
  source flow/scan_order.tcl
  if {[info exists memory_clock_masters]} {
    source flow/memory_clocks.tcl
    set moved [align_memory_clocks $memory_clock_masters $memory_clock_buffer $memory_clock_most \
      $memory_clock_tolerance $reports/7_memory_clocks.rpt]
    puts "Memory clock pins moved: $moved"
  }
  set band [expr {int($scan_band * $dbu)}]
  set orders {}
  dict for {port insts} [scan_domains] {
    set order [tree_order $port $band]
    if {[llength $order] != [llength $insts] || [llength [lsort -unique $order]] != [llength $insts]} {
      error "the tree of $port reaches [llength $order] of its [llength $insts] scan flops"
    }
    dict set orders $port $order
  }
  stitch_chains $orders $reports/7_scan_chains.rpt
  estimate_parasitics -placement
}
assign_ndr -ndr clock_double -all_clocks

report_cts -out_file $reports/7_clock_tree_cts.rpt
report_clock_latency -corner slow > $reports/7_clock_tree_latency.rpt

# Repair on the tree
# Hold is repaired at both corners with a margin, because sign-off times one
# corner a session and the top's flat timing reads a few ps worse.
repair_design
repair_setup
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap {*}$hold_repair_options
detailed_placement
estimate_parasitics -placement
repair_setup
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap {*}$hold_repair_options
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/7_clock_tree_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/7_clock_tree_hold.rpt
foreach corner {slow fast} {
  report_clock_latency -corner $corner >> $reports/7_clock_tree_latency.rpt
}
report_design_area
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
check_constraints
save_stage
