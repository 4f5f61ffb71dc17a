# Top level, functional mode: core_clk at 900 MHz, link_clk at 1.0 GHz

set core_period 1111.0
set link_period 1000.0
set core_setup_uncertainty [expr {0.03 * $core_period}]
set link_setup_uncertainty [expr {0.03 * $link_period}]
set home_share 0.40
set link_delay 450.0
set scan_value 0
source constraints/dir_top.sdc
