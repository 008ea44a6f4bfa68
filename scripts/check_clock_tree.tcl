source [file dirname [info script]]/check_layout.tcl
read_corner_liberty SS
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]

# clocks propagated ahead of the parasitics, or a placement estimate leaves the
# clock nets without wires
set_propagated_clock [all_clocks]
set parasitics [load_parasitics]
puts "parasitics: $parasitics"

# clock arrival at every register and macro clock pin, late derate, slow corner
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  # unused spare flops, clock tied low
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] == 1 && [string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {![string is double -strict $arrival] || [llength $clocks] != 1} {
    puts "clock tree: [get_full_name $pin] has no single clock arrival ($clocks)"
    exit 1
  }
  set is_macro [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macro_names}]
  dict lappend sinks [lindex $clocks 0] [list $arrival $is_macro [get_full_name $pin]]
}

# insertion delay over all sinks, skew over flops only
set insertion_limit 350.0
set skew_limit 80.0
set passed 1
set worst_insertion 0.0
set worst_skew 0.0
foreach clock {core_clk ctl_clk} {
  if {![dict exists $sinks $clock]} {
    puts "clock tree: no sinks on $clock"
    exit 1
  }
  set by_arrival [lsort -real -index 0 [dict get $sinks $clock]]
  set latest [lindex $by_arrival end]
  set flops [lsearch -all -inline -index 1 $by_arrival 0]
  set earliest_flop [lindex $flops 0]
  set latest_flop [lindex $flops end]
  set insertion [lindex $latest 0]
  set skew [expr {[lindex $latest_flop 0] - [lindex $earliest_flop 0]}]
  puts [format "%s: %d sinks (%d flops), insertion %.1f ps at %s" \
    $clock [llength $by_arrival] [llength $flops] $insertion [lindex $latest 2]]
  puts [format "%s: flop arrivals %.1f ps at %s to %.1f ps at %s, skew %.1f ps" $clock \
    [lindex $earliest_flop 0] [lindex $earliest_flop 2] [lindex $latest_flop 0] [lindex $latest_flop 2] $skew]
  set worst_insertion [expr {max($worst_insertion, $insertion)}]
  set worst_skew [expr {max($worst_skew, $skew)}]
}
# a part's own goals, reported beside the limits without deciding the check
if {[info exists ::env(CHECK_INSERTION_GOAL)] && [info exists ::env(CHECK_SKEW_GOAL)]} {
  set goals_met [expr {$worst_insertion <= $::env(CHECK_INSERTION_GOAL) && $worst_skew <= $::env(CHECK_SKEW_GOAL)}]
  puts [format "goal clock_tree %s: insertion %.1f ps against %s ps, skew %.1f ps against %s ps" \
    [expr {$goals_met ? "met" : "missed"}] $worst_insertion $::env(CHECK_INSERTION_GOAL) $worst_skew $::env(CHECK_SKEW_GOAL)]
}
check_result clock_tree [expr {$worst_insertion <= $insertion_limit && $worst_skew <= $skew_limit}] \
  [format "insertion %.0f ps, skew %.0f ps, %s" $worst_insertion $worst_skew $parasitics] "350 ps, 80 ps"
