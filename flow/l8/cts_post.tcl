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

if {$root_delays} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
  check_placement -verbose
}
