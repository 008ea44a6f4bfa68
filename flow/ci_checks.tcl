# FLOW_DB names the placed database, FLOW_SDC the constraints to read afresh
set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}

# libraries by corner
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(FLOW_DB)

# constraints, noting every query that finds nothing
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::unmatched_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::unmatched_QUERY {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(FLOW_SDC)
foreach query $::unmatched {
  fail "constraint query matches nothing: $query"
}
source $::env(FLOW_DIR)/load_setup.tcl
estimate_parasitics -placement

# unconstrained endpoints
# The clock pins of spare flops are tied low until a fix uses them, so they
# are the only unclocked register pins allowed.
with_output_to_variable setup_text { check_setup -verbose }
set lines [lsearch -all -inline -not -regexp [split $setup_text \n] {^\s*$}]
set spare_pins [lsearch -all -inline -regexp $lines {^\s*spare_\S+/CLK$}]
set lines [lsearch -all -inline -not -regexp $lines {^\s*spare_\S+/CLK$}]
if {[llength $spare_pins]} {
  set header "There are [llength $spare_pins] unclocked register/latch pins."
  set lines [lsearch -all -inline -not -regexp $lines "^\\s*(Warning: )?[string map {. \\.} $header]\\s*$"]
  puts "setup check: [llength $spare_pins] spare flop clock pins tied low"
}
foreach line $lines {
  fail "setup check: $line"
}

# macros and cells on legal sites
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} { fail "macro [$inst getName] is [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

# supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
    }
  }
}
if {$open_supplies > 10} { fail "$open_supplies supply pins are not connected" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid $net: $message"
  }
}

# cells by unit and threshold voltage
set units {}
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  if {![regexp {^(\w+?)(?:\\?\[(\d+)\\?\])?[./]} [$inst getName] -> unit index]} {
    set unit "(flow)"
  } elseif {$index ne ""} {
    set unit "$unit\[$index\]"
  }
  dict incr units $unit
}
foreach unit [lsort [dict keys $units]] {
  puts [format "cells %-14s %6d" $unit [dict get $units $unit]]
}
puts [format "cells %-14s %6d, %.1f%% SLVT" total $cells [expr {100.0 * $slvt / $cells}]]

# timing
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout}

if {$failures} {
  puts "flow checks: $failures failures"
  exit 1
}
puts "flow checks: passed"
exit 0
