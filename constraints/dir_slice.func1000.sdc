# Slice partition, functional mode at 1.0 GHz

set core_period 1000.0
# The base's 33.3 ps, 3.3% of this period, because the specification's limits
# hold every revision to it
set setup_uncertainty 33.3
set scan_value 0
source constraints/dir_slice.sdc
