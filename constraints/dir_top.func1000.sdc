# Top level, functional mode: core_clk at 1.0 GHz, link_clk at 1.0 GHz

set core_period 1000.0
set link_period 1000.0
# The base's 33.3 ps, 3.3% of this period, because the specification's limits
# hold every revision to it
set core_setup_uncertainty 33.3
set link_setup_uncertainty [expr {0.03 * $link_period}]
set home_share 0.40
set link_delay 450.0
set scan_value 0
source constraints/dir_top.sdc
