# control inputs in shift mode, for the hold repair of the routed layout
# The flow's constraints time the control unit's inputs from the control
# tree's reference register, as functional mode does. Shift mode times every
# input from the mean arrival of all registers, which the core tree sets, and
# the control tree sees the clock later than that at the fast corner, so
# sign-off read 9.9 ps of hold in shift mode on axi_bready against the goal of
# 10. Each minimum input delay on ctl_clk is therefore given again on core_clk
# from the core tree's reference register, so that the repair holds both.
set channel [open $::env(FLOW_SDC)]
set sdc_text [read $channel]
close $channel
if {![regexp {set_input_delay \S+ -clock \[get_clocks \{core_clk\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} \
  $sdc_text -> core_reference]} {
  error "eco: no reference register of core_clk in $::env(FLOW_SDC)"
}
set shift_inputs 0
foreach line [split $sdc_text "\n"] {
  if {[regexp {^set_input_delay (\S+) -clock \[get_clocks \{ctl_clk\}\] -min -add_delay -reference_pin \[get_pins \{[^\}]+\}\] \[get_ports \{([^\}]+)\}\]} \
    $line -> delay port]} {
    set_input_delay $delay -clock [get_clocks core_clk] -min -add_delay -reference_pin [get_pins $core_reference] [get_ports $port]
    incr shift_inputs
  }
}
if {!$shift_inputs} {
  error "eco: no minimum input delay on ctl_clk in $::env(FLOW_SDC)"
}
puts "eco: $shift_inputs control inputs also held from $core_reference on core_clk"
