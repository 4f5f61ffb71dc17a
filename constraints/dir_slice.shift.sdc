# Slice partition, scan shift at 100 MHz

set core_period 10000.0
set setup_uncertainty 300.0
set scan_value 1
source constraints/dir_slice.sdc
