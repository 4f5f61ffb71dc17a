# Constraints of one mode for hand-off, with every value in place

# The mode's constraints are read only after extraction, because
# at_mean_arrival picks the reference register of the port budgets from the
# extracted clock latencies, as sign-off does. The hand-off mode also holds
# the scan ports as sign-off does, so the flow's scan freedom is dropped.
set mode_sdc $::env(SDC_FILE)
set ::env(SDC_FILE) /dev/null
unset -nocomplain ::env(SDC_SCAN_FREE)
source flow/load.tcl

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $mode_sdc
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  set reference [expr {[llength $words] == 4 ? [get_full_name [lindex $words 3]] : "none"}]
  puts "reference register of [get_name $clock]: $reference"
}

write_sdc -digits 6 $::env(OUTPUT_SDC)
