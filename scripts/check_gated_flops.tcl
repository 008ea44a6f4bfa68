source [file dirname [info script]]/check_layout.tcl
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# clock source of a net, walked back through buffers, inverters and clock gates
# Each net is settled once: a port name and whether a gate was passed, or the
# cell where the walk stopped.
set settled [dict create]
proc trace_clock {net} {
  global settled
  set key [$net getName]
  if {[dict exists $settled $key]} {
    return [dict get $settled $key]
  }
  set result [list stop "" 0]
  foreach bterm [$net getBTerms] {
    set result [list port [$bterm getName] 0]
  }
  if {[lindex $result 0] eq "stop"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set inputs [lmap iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
      }]
      set result [list stop $master 0]
      if {[string match ICG* $master]} {
        set upstream [trace_clock [[$inst findITerm CLK] getNet]]
        set result [list {*}[lrange $upstream 0 1] 1]
      } elseif {[llength $inputs] == 1} {
        set result [trace_clock [[lindex $inputs 0] getNet]]
      }
    }
  }
  dict set settled $key $result
  return $result
}

# every flip-flop, macros and clock gates aside
set limit 92.0
set flops 0
set gated 0
set stopped 0
set ungated [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    puts "gated flops: [$inst getName] has no clock net"
    exit 1
  }
  incr flops
  lassign [trace_clock [$clock_pin getNet]] kind source through_gate
  if {$kind eq "port" && $through_gate} {
    incr gated
    continue
  }
  if {$kind ne "port"} {
    incr stopped
  }
  regsub {[./][^./]*$} [$inst getName] {} prefix
  dict incr ungated [expr {$prefix eq [$inst getName] ? "(top)" : $prefix}]
}
if {$flops == 0} {
  puts "gated flops: no flip-flops in $::env(CHECK_DEF)"
  exit 1
}

# ungated flops by hierarchy
puts "ungated flops by hierarchy"
foreach {prefix count} [lsort -stride 2 -index 1 -integer -decreasing $ungated] {
  puts [format "  %6d  %s" $count $prefix]
}
if {$stopped} {
  puts "$stopped of them have a clock that does not reach a port through buffers and gates alone"
}
set share [expr {100.0 * $gated / $flops}]
check_result gated_flops [expr {$share >= $limit}] [format "%.1f%% of %d flops gated" $share $flops] ">= 92%"
