# clk alone, an input delay on a port that does not exist, and no output delays
create_clock -name clk -period 8.695 [get_ports clk]
set_input_delay 1.0 -clock clk [get_ports s_sample]
