# FLOW_DB is the routed database, FLOW_SPEF its parasitics, FLOW_SDC its
# constraints and FLOW_OUT the result
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/load_setup.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set platform $::env(PLATFORM_DIR)
set block [ord::get_db_block]

# extracted parasitics reach the timer through a SPEF, for both corners
define_process_corner -ext_model_index 0 X
set spef_file [file rootname $::env(FLOW_OUT)].spef
proc extract {} {
  global platform spef_file
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef_file
  read_spef -corner slow $spef_file
  read_spef -corner fast $spef_file
}

proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

proc violations {} {
  set hold [sta::worst_slack_cmd min]
  set slews [sta::max_slew_violation_count]
  set capacitances [sta::max_capacitance_violation_count]
  list $hold $slews $capacitances
}

read_spef -corner slow $::env(FLOW_SPEF)
read_spef -corner fast $::env(FLOW_SPEF)
# constraints that a part adds for the repair alone
if {[info exists ::env(ECO_REPAIR_TCL)]} {
  source $::env(ECO_REPAIR_TCL)
}
lassign [violations] hold slews capacitances
set gap [expr {[mean_arrival core_clk] - [mean_arrival ctl_clk]}]
puts [format "eco: before, hold %.1f ps, %d slew and %d capacitance violations, control tree %.1f ps from the core tree" \
  $hold $slews $capacitances [expr {-$gap}]]

# hold margin of the repair, 0 unless the flow gives one
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
if {$hold >= $hold_margin && $slews == 0 && $capacitances == 0 && abs($gap) <= 10.0} {
  puts "eco: nothing to mend"
  write_db $::env(FLOW_OUT)
  exit
}

# net signatures, to find the nets whose pins the edits change
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return $pins
}

# edits on the routed layout
remove_fillers
global_route
set before [net_pins]
global_route -start_incremental

# control tree delay
# The tree stage matched the control tree to the core tree on estimated wires,
# which read the core tree late. The delay cells at the control root are
# trimmed here on extracted wires, one at a time, ahead of any hold repair.
set delay_cells [lsort [lmap inst [$block getInsts] {
  expr {[string match ctl_clk_delay* [$inst getName]] ? [$inst getName] : [continue]}
}]]
while {$gap < -10.0 && [llength $delay_cells]} {
  set name [lindex $delay_cells 0]
  set cell_delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  if {$cell_delay > -$gap + 10.0} break
  remove_buffers [get_cells $name]
  set delay_cells [lrange $delay_cells 1 end]
  set gap [expr {$gap + $cell_delay}]
  puts [format "eco: removed %s, %.1f ps" $name $cell_delay]
}
set location [[$block findBTerm ctl_clk] getBBox]
set location [list [expr {double([$location xCenter]) / [$block getDbUnitsPerMicron] + 1.0}] \
  [expr {double([$location yMax]) / [$block getDbUnitsPerMicron] + 1.0}]]
while {$gap > 10.0} {
  insert_buffer -net [[[$block findBTerm ctl_clk] getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -location $location -buffer_name ctl_clk_delay -net_name ctl_clk_delay
  estimate_parasitics -placement
  set gap [expr {[mean_arrival core_clk] - [mean_arrival ctl_clk]}]
}

repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# new and changed nets lose their wires and are routed again
set rerouted 0
dict for {name pins} [net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets rerouted"
detailed_route -droute_end_iter 64 -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract
lassign [violations] hold slews capacitances
puts [format "eco: after, hold %.1f ps, %d slew and %d capacitance violations, control tree %.1f ps from the core tree" \
  $hold $slews $capacitances [expr {[mean_arrival ctl_clk] - [mean_arrival core_clk]}]]
write_db $::env(FLOW_OUT)
