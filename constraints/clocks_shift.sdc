# scan shift clock
# scan_clk drives both clock pins in shift mode and exists in no other mode,
# so it needs no clock groups against the functional clocks
create_clock -name scan_clk -period 10000 [get_ports {core_clk ctl_clk}]

set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
