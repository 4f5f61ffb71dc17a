# Sparse coherence directory, slice partition: limits of the specification (900 MHz base)
kind = "block"
kit = "asap7"
cells = 52000                       # twice the slice's own estimate of 26,000

[limits]
ir_drop_pct = 1.0                   # 3% per rail shared: 1.0% slice, 2.0% top

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111                   # 900 MHz
uncertainty_ns = [0.008, 0.0333]    # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.300]

[power]
macro_mw.fakeram_256x128 = 3.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at RTL freeze: the slice core at 54% utilization (cells, taps and
# the five SRAMs over the core), 340 rows tall, with its margins
[[goal]]
figure = "die_area_um2"
max = 22000
