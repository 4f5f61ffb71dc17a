# Sparse coherence directory, top level: limits of the specification (900 MHz base)
kind = "block"
kit = "asap7"
cells = 32000                       # twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 2.0                   # 3% per rail shared: 2.0% top, 1.0% slice

[timing]
# Longest set_max_delay: one link period in the slowest mode, 10 ns in scan
# shift. Functional crossings keep the 1 GHz link period of 1 ns in the
# constraints, since this bound can't be given per mode.
max_delay_ns = 10.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111                   # 900 MHz
uncertainty_ns = [0.008, 0.0333]    # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "ha_*"
modes = ["func"]
input_pct = [0, 40]                 # 40% of the core period outside the block
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "lk_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_responses_per_kcycle"
min = 1990                          # two lookups a cycle without overflow

[[goal]]
figure = "bench_recalls_per_kcycle"
min = 990                           # one recall a core cycle

[[goal]]
figure = "bench_recalls_in_flight_max"
min = 128

[[goal]]
figure = "bench_idle_latency_cycles"
max = 10

# Outline at RTL freeze: four slices at 54% utilization, the spine and the
# plain channels
[[goal]]
figure = "die_area_um2"
max = 113000
