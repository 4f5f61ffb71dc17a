# 940 MHz revision of the slice, a timing ECO on the frozen base layout
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.064
uncertainty_ns = [0.008, 0.0319]

[[goal]]
figure = "period_ns"
max = 1.064

[frozen]
start = "build/dir_slice/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "only sizes, Vt swaps and buffers may change in the ECO rounds"
