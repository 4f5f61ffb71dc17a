# Top level, scan shift: both clocks at 100 MHz

set core_period 10000.0
set link_period 10000.0
set core_setup_uncertainty 300.0
set link_setup_uncertainty 300.0
set home_share 0.40
set link_delay [expr {0.45 * $link_period}]
set scan_value 1
source constraints/dir_top.sdc

# scan_en in shift
# Chain 19 shifts on link_clk, so scan_en is also timed against link_clk with
# the same share of its period. The tester launches it once for each clock:
# the launch on one clock says nothing of the other clock's enables, so the
# crossings between them are not timed from this port.
set_input_delay {*}$link_outside -max $link_scan_delay -add_delay [get_ports scan_en]
set_input_delay {*}$link_outside -min 0.0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks link_clk]
set_false_path -from [get_clocks link_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
