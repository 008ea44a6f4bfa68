# core and control clocks of the 950 MHz grade
create_clock -name core_clk -period 1052 [get_ports core_clk]

# ctl_clk is divided upstream with its rising edges aligned to core_clk, so the
# two are timed together as synchronous clocks and need no clock groups
create_clock -name ctl_clk -period 2104 [get_ports ctl_clk]

set_clock_uncertainty -setup 35 [get_clocks {core_clk ctl_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk ctl_clk}]
