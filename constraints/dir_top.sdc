# Top level, shared by its modes; times in ps, loads in fF

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# link_clk
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup $link_setup_uncertainty [get_clocks link_clk]
set_clock_uncertainty -hold 8.0 [get_clocks link_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Crossings between core_clk and link_clk
# The clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer or a Gray-coded pointer, so each path is bounded by one period
# of the mode's link clock (1 ns in functional mode, 10 ns in shift), which
# keeps a Gray pointer's bits within one cycle of each other, and no hold
# check applies across. In shift the bound also covers scan_en, a core-clock
# input, on its way to the link-clock chain's scan enables.
set_max_delay $link_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay $link_period -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# Asynchronous clocks: no hold relation exists across the crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
# Asynchronous clocks: no hold relation exists across the crossing.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# Asynchronous resets
# Both reset pins enter through two-flop synchronizers in each domain, and in
# shift mode the bypass takes them straight to the registers; one period of
# the mode's link clock bounds every path from them. The zero input delay only
# gives the pins an arrival for that bound to start from.
set_input_delay 0.0 -clock core_clk [get_ports {core_rst_n link_rst_n}]
set_max_delay $link_period -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}]
# The reset pins have no clock, so no hold check can apply to them.
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]

# Test controls
# scan_mode is held in each sign-off mode, and scan_en is held low in
# functional mode. In shift mode scan_en is timed as an input on core_clk
# with the scan ports' budget below, so that its tree to the slices and to
# every scan enable is checked. The flow leaves both free.
if {![info exists ::env(SDC_SCAN_FREE)]} {
  set_case_analysis $scan_value [get_ports scan_mode]
  if {!$scan_value} {
    set_case_analysis 0 [get_ports scan_en]
  }
}

# Drivers and loads
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

source constraints/derates.sdc

# Home agent ports
# The home agent's tree has the same insertion as the block's, so its budget
# counts from the mean clock arrival at the block's registers.
set core_outside [at_mean_arrival core_clk]
set home_delay [expr {$home_share * $core_period}]
set home_inputs [get_ports {ha_req*_valid ha_req*_data* ha_rsp*_ready}]
set home_outputs [get_ports {ha_req*_ready ha_rsp*_valid ha_rsp*_data*}]
set_input_delay {*}$core_outside -max $home_delay $home_inputs
set_input_delay {*}$core_outside -min 0.0 $home_inputs
set_output_delay {*}$core_outside -max $home_delay $home_outputs
set_output_delay {*}$core_outside -min 0.0 $home_outputs

# Link layer ports
set link_outside [at_mean_arrival link_clk]
set link_inputs [get_ports {lk_rcl_credit lk_ack_valid lk_ack_data*}]
set link_outputs [get_ports {lk_rcl_valid lk_rcl_data* lk_ack_credit lk_active}]
set_input_delay {*}$link_outside -max $link_delay $link_inputs
set_input_delay {*}$link_outside -min 0.0 $link_inputs
set_output_delay {*}$link_outside -max $link_delay $link_outputs
set_output_delay {*}$link_outside -min 0.0 $link_outputs

# Scan ports
# Chains 0 to 18 shift on core_clk and chain 19 on link_clk; their ports take
# the home agent's share of their own clock.
set core_scan_in [get_ports {scan_en scan_mode}]
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in {*}[get_ports scan_in\[$chain\]]
  lappend core_scan_out {*}[get_ports scan_out\[$chain\]]
}
set_input_delay {*}$core_outside -max $home_delay $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $home_delay $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set link_scan_delay [expr {$home_share * $link_period}]
set_input_delay {*}$link_outside -max $link_scan_delay [get_ports {scan_in[19]}]
set_input_delay {*}$link_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$link_outside -max $link_scan_delay [get_ports {scan_out[19]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {scan_out[19]}]
