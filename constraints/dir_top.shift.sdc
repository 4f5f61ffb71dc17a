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
# dir_top.sdc times scan_en as a core-clock input with the scan ports' budget;
# on its way to the link-clock chain's scan enables it is a crossing, under
# the 10 ns bound of one shift-mode link period.
