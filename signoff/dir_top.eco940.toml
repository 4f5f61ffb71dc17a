# 940 MHz revision of the top, a timing ECO on the frozen base layout
# The locked home-agent budget of 40% of the period gives 425 ps here.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.064
uncertainty_ns = [0.008, 0.0319]

[[goal]]
figure = "period_ns"
max = 1.064

[frozen]
start = "build/dir_top/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "only sizes, Vt swaps and buffers may change in the ECO rounds"
