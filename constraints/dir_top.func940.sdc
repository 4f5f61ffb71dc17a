# Top level, functional mode: core_clk at 940 MHz, link_clk at 1.0 GHz

set core_period 1064.0
set link_period 1000.0
# The base's 3% of 1,111 ps, which is more than 3% of this period, because the
# specification's limits hold both revisions to it
set core_setup_uncertainty 33.3
set link_setup_uncertainty [expr {0.03 * $link_period}]
set home_share 0.40
set link_delay 450.0
set scan_value 0
source constraints/dir_top.sdc
