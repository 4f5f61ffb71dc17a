# Slice partition, shared by its modes; times in ps, loads in fF

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Functional mode holds scan_en low. In shift mode it is timed like any other
# input, with the port budget below, so that its buffer tree to every scan
# enable is checked. The flow leaves it free in both modes.
if {![info exists ::env(SDC_SCAN_FREE)] && !$scan_value} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

source constraints/derates.sdc

# Port budgets
# Every slice port is registered inside the slice. The top gets 60% of the
# period for its own register, the spine wire and the crossbars; the slice
# keeps 40% for the pin-to-register path.
set outside [at_mean_arrival core_clk]
set port_delay [expr {0.60 * $core_period}]
set slice_inputs [all_inputs -no_clocks]
set slice_outputs [all_outputs]
set_input_delay {*}$outside -max $port_delay $slice_inputs
set_input_delay {*}$outside -min 0.0 $slice_inputs
set_output_delay {*}$outside -max $port_delay $slice_outputs
set_output_delay {*}$outside -min 0.0 $slice_outputs
