# Slice partition, functional mode at 900 MHz

set core_period 1111.0
set setup_uncertainty [expr {0.03 * $core_period}]
set scan_value 0
source constraints/dir_slice.sdc
