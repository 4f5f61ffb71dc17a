# Synthesis of one level with gatesyn; settings come from the environment (tools/tools.mk)

set_thread_count $env(SYNTH_THREADS)

# Libraries: slow corner, macros last
read_liberty {*}$env(SLOW_LIBS)
read_liberty {*}$env(MACRO_LIBS)
read_lef {*}$env(TECH_LEF) {*}$env(CELL_LEFS) {*}$env(MACRO_LEFS)

# Cells barred from mapping
# DFFHQx4 has no scan twin and the negative-edge, set/reset and latch cells
# have no place in this design; RVT cells serve only as the port drivers of
# the constraints and for the instantiated clock gate.
set_dont_use $env(DONT_USE)

# Design
set read_options [list -top $env(SYNTH_TOP)]
foreach parameter $env(SYNTH_PARAMS) {
  lappend read_options -parameter $parameter
}
foreach box $env(SYNTH_BLACKBOX) {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$env(SYNTH_FILES)

# Registers pair with the RTL by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff -read_dir constraints $env(SYNTH_SDC)

# Clock gates stay, also those that are always on
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_STAGES)

report_results > $env(SYNTH_REPORTS)/results.txt
report_estimate > $env(SYNTH_REPORTS)/estimate.txt
report_cell_usage -flat > $env(SYNTH_REPORTS)/cells.txt
report_checks -path_count 20 > $env(SYNTH_REPORTS)/paths.txt
write_netlist -flat $env(SYNTH_OUT)
