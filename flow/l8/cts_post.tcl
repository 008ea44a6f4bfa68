# the tree step of release 1.2: trunk repeaters at the plan's size, the tree
# in SLVT, the control tree at the core tree's latency, the macro branches,
# the scan order and the repair
source $::env(RESPIN_DIR)/cts_post.tcl

# registers at the root
# A few registers that see every cycle (the hit handshake, the reset and wake
# logic and the texel return handshake) hang on leaves of the core clock ahead
# of the root gate. On the derivative's shorter trunk they saw the clock 37 to
# 44 ps before every other register, and the skew between registers came to
# 79.8 ps against a goal of 70. Each such leaf is delayed at its driver until
# its registers see the clock no earlier than the first percentile of the
# others, and timing is repaired again.
proc flop_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[string match fake* [get_property $cell ref_name]]} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1 || [string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals [list $arrival [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
    }
  }
  lsort -real -index 0 $arrivals
}

proc earliest_arrival {pins} {
  tcl::mathfunc::min {*}[lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
}

set arrivals [flop_arrivals core_clk]
set floor [lindex $arrivals [expr {[llength $arrivals] / 100}] 0]
set early_pins {}
foreach row $arrivals {
  lassign $row arrival pin net
  if {$arrival >= $floor - 10.0} break
  dict lappend early_pins $net $pin
}
set root_delays 0
dict for {net_name pins} $early_pins {
  set driver [driver_inst [$block findNet $net_name]]
  set box [$driver getBBox]
  set location [list [expr {double([$box xMax]) / $dbu + 1.0}] [expr {double([$box yCenter]) / $dbu}]]
  set cells 0
  while {$cells < 8 && [earliest_arrival $pins] < $floor - 5.0} {
    set cell [expr {[earliest_arrival $pins] < $floor - 25.0 ? "HB2xp67_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    insert_buffer -net [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]] -buffer_cell $cell \
      -location $location -buffer_name root_leaf_delay -net_name root_leaf_delay
    incr cells
    incr root_delays
    estimate_parasitics -placement
  }
  puts [format "root leaves: %s, %d registers, delayed by %d cells to %.1f ps, floor %.1f ps" \
    $net_name [llength $pins] $cells [earliest_arrival $pins] $floor]
}
puts "root leaves: [dict size $early_pins] leaves, $root_delays delay cells"

# output drivers at the pins
# Where an output's last driver stands far from its pin, the hand-off view's
# table of that output runs from the wire's own load, and its interpolation to
# the pin load read the slack of tex_req_data[40] 1.1 ps better than the
# netlist, with 23 fF of wire behind the pin. Each output whose driver lies
# more than 15 um from its pin gets a buffer 2 um inside the pin, held against
# removal by the repairs, so that the pin's own load is a short wire.
set edge_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  set driver [driver_inst $net]
  if {$driver eq ""} continue
  set pin_box [$bterm getBBox]
  set pin_x [expr {double([$pin_box xCenter]) / $dbu}]
  set pin_y [expr {double([$pin_box yCenter]) / $dbu}]
  set driver_box [$driver getBBox]
  set distance [expr {abs(double([$driver_box xCenter]) / $dbu - $pin_x) + abs(double([$driver_box yCenter]) / $dbu - $pin_y)}]
  if {$distance <= 15.0} continue
  set die [$block getDieArea]
  set x [expr {min(max($pin_x, double([$die xMin]) / $dbu + 2.0), double([$die xMax]) / $dbu - 2.0)}]
  set y [expr {min(max($pin_y, double([$die yMin]) / $dbu + 2.0), double([$die yMax]) / $dbu - 2.0)}]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
    -buffer_name port_out_buffer -net_name port_out_net
  incr edge_buffers
}
set_dont_touch [get_cells -quiet port_out_buffer*]
puts "output drivers: $edge_buffers buffers placed at their pins"

detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
