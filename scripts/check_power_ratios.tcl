source [file dirname [info script]]/check_layout.tcl
package require json
read_corner_liberty TT
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set parasitics [load_parasitics]
puts "corner TT, 0.70 V, 25 C, parasitics $parasitics"

# activity files in the order full load, quarter load, idle
set runs {full_load quarter_load idle}
set saifs $::env(CHECK_SAIFS)
if {[llength $saifs] != 3} {
  puts "power ratios: three activity files are needed, got '$saifs'"
  exit 1
}

# specified macro power, from the limits file
set macro_mw {}
set channel [open $::env(CHECK_LIMITS)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> master value]} {
    dict set macro_mw $master $value
  }
}
close $channel

# clock network: buffers, inverters, clock inverters and clock gates reached
# from the clock ports
set block [ord::get_db_block]
set clock_cells {}
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL"} {
      lappend nets [$port getNet]
    }
  }
}
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $clock_cells [$inst getName]]} continue
    if {![regexp {^(BUF|INV|HB|ICG|CKINV|CKBUF)} [[$inst getMaster] getName]]} continue
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# The repair step names its hold buffers hold<N>. A cell of that name that is
# not a buffer, or that sits in the clock network, means the naming changed.
set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^hold\d+$} [$inst getName]]} continue
  if {![regexp {^(BUF|HB)} [$master getName]] || [dict exists $clock_cells [$inst getName]]} {
    puts "power ratios: [$inst getName] ([$master getName]) is not a hold buffer on a data net"
    exit 1
  }
  dict set hold_cells [$inst getName] 1
}
set registers 0
foreach register [all_registers -cells] {
  if {![[[sta::sta_to_db_inst $register] getMaster] isBlock]} {
    incr registers
  }
}
puts [format "cells: %d registers, %d in the clock network, %d hold buffers" \
  $registers [dict size $clock_cells] [dict size $hold_cells]]
if {[dict size $clock_cells] == 0 || $registers == 0} {
  puts "power ratios: no clock network or no registers found"
  exit 1
}
set clock_insts {}
set gate_insts {}
set hold_insts {}
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  if {[dict exists $clock_cells $name]} {
    lappend clock_insts $inst
    if {[string match ICG* [[$db_inst getMaster] getName]]} {
      lappend gate_insts $inst
    }
  } elseif {[dict exists $hold_cells $name]} {
    lappend hold_insts $inst
  }
}

proc total_power {insts} {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  }
  return $total
}

proc read_json {path} {
  set channel [open $path]
  set data [json::json2dict [read $channel]]
  close $channel
  return $data
}

# standard-cell power of each run by group, and macro power from the selects
# Every activity file names the same pins, so each one replaces the activity of
# the last. The timer puts clock buffers and clock gates in its clock group and
# the hold buffers among the combinational cells. Both are summed by instance
# as well, and a clock group that differs from the traced network stops the check.
set report_file [file rootname [lindex $saifs 0]]_power.json
foreach run $runs saif $saifs {
  read_saif -scope power_window_tb/bench/dut $saif
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "power ratios: unread annotation report: $annotation"
    exit 1
  }
  dict set power $run annotated [expr {100.0 * $annotated / ($annotated + $unannotated)}]

  report_power -format json -digits 6 > $report_file
  set groups [read_json $report_file]
  set cells [expr {[dict get $groups Total total] - [dict get $groups Macro total]}]
  set clock [total_power $clock_insts]
  set hold [total_power $hold_insts]
  if {abs($clock - [dict get $groups Clock total]) > 1e-3 * $cells} {
    puts [format "power ratios: the traced clock network takes %.4f mW, the timer's clock group %.4f mW" \
      [expr {1e3 * $clock}] [expr {1e3 * [dict get $groups Clock total]}]]
    exit 1
  }
  dict set power $run cells $cells
  dict set power $run gates [total_power $gate_insts]
  dict set power $run classes [list [dict get $groups Sequential total] \
    [expr {[dict get $groups Combinational total] - $hold}] $clock $hold]

  set window [read_json [file rootname $saif].window]
  dict set power $run window $window
  set selected {}
  set always 0.0
  dict for {macro entry} [dict get $window macros] {
    set master [dict get $entry master]
    if {![dict exists $macro_mw $master]} {
      puts "power ratios: no specified power for $master"
      exit 1
    }
    set figure [dict get $macro_mw $master]
    dict lappend selected $master [expr {double([dict get $entry selected]) / [dict get $window cycles]}]
    set always [expr {$always + $figure}]
  }
  dict set power $run selected $selected
  dict set power $run macros [tcl::mathop::+ {*}[lmap {master shares} $selected {
    expr {[dict get $macro_mw $master] * [tcl::mathop::+ {*}$shares]}
  }]]
  dict set power $run always $always
}
file delete $report_file

# tables in mW
puts ""
proc hit_rate {window} {
  expr {double([dict get $window hits]) / [dict get $window cycles]}
}
set full_rate [hit_rate [dict get $power full_load window]]
puts [format "%-13s %18s %7s %5s %11s %10s" run "window (ns)" cycles hits cycles/hit "full rate"]
foreach run $runs {
  set window [dict get $power $run window]
  set rate [hit_rate $window]
  puts [format "%-13s %8.1f..%8.1f %7d %5d %11s %9.1f%%" $run [dict get $window start_ns] [dict get $window end_ns] \
    [dict get $window cycles] [dict get $window hits] [expr {$rate > 0 ? [format %.3f [expr {1.0 / $rate}]] : "none"}] \
    [expr {$full_rate > 0 ? 100.0 * $rate / $full_rate : 0.0}]]
}
puts ""
puts [format "%-13s %10s %10s %10s %10s %10s %10s %10s %10s" run sequential combin. clock hold cells macros total always-on]
foreach run $runs {
  set cells [dict get $power $run cells]
  puts [format "%-13s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f" $run \
    {*}[lmap part [dict get $power $run classes] { expr {1e3 * $part} }] [expr {1e3 * $cells}] \
    [dict get $power $run macros] [expr {1e3 * $cells + [dict get $power $run macros]}] \
    [expr {1e3 * $cells + [dict get $power $run always]}]]
}
puts "power in mW; macros at their specified power times the share of cycles selected, always-on at their whole power"
puts [format "clock network: %d clock gates, %d buffers and inverters" [llength $gate_insts] \
  [expr {[llength $clock_insts] - [llength $gate_insts]}]]
foreach run $runs {
  set clock [lindex [dict get $power $run classes] 2]
  puts [format "%-13s %.3f mW in the gates, %.3f mW in the buffers and inverters" $run \
    [expr {1e3 * [dict get $power $run gates]}] [expr {1e3 * ($clock - [dict get $power $run gates])}]]
}
puts ""
puts [format "%-13s %10s %-48s" run annotated "macros: mean share of cycles selected, and count"]
foreach run $runs {
  puts [format "%-13s %9.1f%% %s" $run [dict get $power $run annotated] [join [lmap {master shares} [dict get $power $run selected] {
    format "%s %.1f%% of %d" $master [expr {100.0 * [tcl::mathop::+ {*}$shares] / [llength $shares]}] [llength $shares]
  }] ", "]]
}
puts ""

# ratios of standard-cell power to full load
set full [dict get $power full_load cells]
if {$full <= 0.0} {
  puts "power ratios: no full-load power"
  exit 1
}
set idle_ratio [expr {100.0 * [dict get $power idle cells] / $full}]
set quarter_ratio [expr {100.0 * [dict get $power quarter_load cells] / $full}]
check_result power_ratios [expr {$idle_ratio <= 15.0 && $quarter_ratio <= 40.0}] \
  [format "full %.3f mW, quarter %.3f mW, idle %.3f mW, quarter %.1f%%, idle %.1f%%" \
    [expr {1e3 * $full}] [expr {1e3 * [dict get $power quarter_load cells]}] [expr {1e3 * [dict get $power idle cells]}] \
    $quarter_ratio $idle_ratio] "idle 15%, quarter 40% of full load"
