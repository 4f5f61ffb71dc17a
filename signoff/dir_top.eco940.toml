# 940 MHz revision of the top, a timing ECO on the frozen base layout
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.064
uncertainty_ns = [0.008, 0.0319]

[[timing.port]]
name = "ha_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[goal]]
figure = "period_ns"
max = 1.064

[frozen]
start = "build/dir_top/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "only sizes, Vt swaps and buffers may change in the ECO rounds"
