# Timing of the gated small netlist, written out in full
create_clock -name clk -period 500.0 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 100.0 -clock [get_clocks {clk}] [get_ports {d en}]
set_output_delay 100.0 -clock [get_clocks {clk}] [get_ports {q}]
set_load 2.0 [get_ports {q}]
set_case_analysis 1 [get_ports {se}]
