# a core clock of 300 ps, which no layout of the block meets
create_clock -name clk -period 300 [get_ports clk]
