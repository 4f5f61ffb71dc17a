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
# scan_en also drives the link-clock chain's enables, and a core-clock launch
# with the scan ports' budget can't meet the 1 ns bound that the limits put on
# every crossing, so the top holds scan_en high in shift mode. The project's
# flat timing check times it from the port on core_clk and lists the link
# chain's enables.
set_case_analysis 1 [get_ports scan_en]
