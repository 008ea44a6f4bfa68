source [file dirname [info script]]/check_layout.tcl
package require json
read_corner_liberty TT
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
set parasitics [load_parasitics]
puts "parasitics: $parasitics"
set_propagated_clock [all_clocks]

# standard-cell power of each run at the typical corner, macros excluded
# The activity files come in the order full load, quarter load, idle. Every
# file names the same pins, so each one replaces the activity of the last.
set runs {full_load quarter_load idle}
set saifs $::env(CHECK_SAIFS)
if {[llength $saifs] != 3} {
  puts "power ratios: three activity files are needed, got '$saifs'"
  exit 1
}
set report_file [file rootname [lindex $saifs 0]]_power.json
foreach run $runs saif $saifs {
  read_saif -scope power_window_tb/bench/dut $saif
  report_activity_annotation
  report_power -format json -digits 6 > $report_file
  set channel [open $report_file]
  set groups [json::json2dict [read $channel]]
  close $channel
  set cells [expr {[dict get $groups Total total] - [dict get $groups Macro total]}]
  dict set power $run $cells
  puts [format "%-12s %8.3f mW standard cells, %8.3f mW macros (%s)" $run [expr {1e3 * $cells}] \
    [expr {1e3 * [dict get $groups Macro total]}] [file tail $saif]]
}

# ratios to full load
set full [dict get $power full_load]
if {$full <= 0.0} {
  puts "power ratios: no full-load power"
  exit 1
}
set idle_ratio [expr {100.0 * [dict get $power idle] / $full}]
set quarter_ratio [expr {100.0 * [dict get $power quarter_load] / $full}]
check_result power_ratios [expr {$idle_ratio <= 15.0 && $quarter_ratio <= 40.0}] \
  [format "full %.3f mW, quarter %.3f mW, idle %.3f mW, quarter %.1f%%, idle %.1f%%" \
    [expr {1e3 * $full}] [expr {1e3 * [dict get $power quarter_load]}] [expr {1e3 * [dict get $power idle]}] \
    $quarter_ratio $idle_ratio] "idle 15%, quarter 40% of full load"
