# clocks and derates of the functional constraints, for the chained-clock case
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name ctl_clk -period 2352 [get_ports ctl_clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
