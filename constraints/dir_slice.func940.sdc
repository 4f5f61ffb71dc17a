# Slice partition, functional mode at 940 MHz

set core_period 1064.0
# The base's 3% of 1,111 ps, which is more than 3% of this period, because the
# specification's limits hold both revisions to it
set setup_uncertainty 33.3
set scan_value 0
source constraints/dir_slice.sdc
