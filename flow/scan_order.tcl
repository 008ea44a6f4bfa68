# scan chains ordered by clock leaf
# The placement stitch joins neighbours, which often sit on different leaves of
# the tree, and each such hop sees the skew and the derated clock paths between
# two leaves. Once the tree exists the chains are rebuilt so that each leaf's
# flops shift in one run, and a chain passes from later leaves to earlier ones.
# A hop within a leaf shares the whole clock path, so it needs no hold buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::scan_block $block
set ::scan_dbu $dbu
set chain_count 8

proc flop_location {inst} {
  set box [$inst getBBox]
  list [expr {double([$box xCenter]) / $::scan_dbu}] [expr {double([$box yCenter]) / $::scan_dbu}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# flops with their leaf, clock and arrival
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set clock_pin [get_pins [$inst getName]/CLK]
  set clocks [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
  set arrival [get_property $clock_pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $arrival]} {
    error "scan order: [$inst getName] has no single clock arrival ($clocks)"
  }
  lappend flops [list $inst [[[$inst findITerm CLK] getNet] getName] [lindex $clocks 0] $arrival {*}[flop_location $inst]]
}

# leaves, west to east by their centre
set leaves [dict create]
foreach flop $flops {
  dict lappend leaves [lindex $flop 1] $flop
}
set leaf_order [lsort -real -index 1 [lmap {net members} $leaves {
  list $net [expr {[tcl::mathop::+ {*}[lmap flop $members { lindex $flop 4 }]] / [llength $members]}]
}]]

# chain membership: whole leaves in stripes of equal count, the leaf at a
# stripe's edge split by its flops' x
set total [llength $flops]
set chains {}
set current {}
set chain 0
foreach item $leaf_order {
  set members [lsort -real -index 4 [dict get $leaves [lindex $item 0]]]
  foreach flop $members {
    lappend current $flop
    if {[llength $current] == ($chain + 1) * $total / $chain_count - $chain * $total / $chain_count} {
      lappend chains $current
      set current {}
      incr chain
    }
  }
}
if {[llength $chains] != $chain_count || [llength $current]} {
  error "scan order: [llength $chains] chains and [llength $current] flops left over"
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centre {members} {
  set count [llength $members]
  list [expr {[tcl::mathop::+ {*}[lmap flop $members { lindex $flop 4 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap flop $members { lindex $flop 5 }]] / $count}]
}

# leaf order within a chain
# The chain starts on the latest core_clk leaf and ends on the earliest one. In
# between, the next leaf is the nearest whose arrival is at most 2 ps later;
# a leaf much earlier than the current one costs 1 um a ps, so the chain steps
# down in arrival no faster than it must.
proc leaf_sequence {members} {
  set groups [dict create]
  foreach flop $members {
    dict lappend groups [lindex $flop 1] $flop
  }
  set info [dict create]
  dict for {net group} $groups {
    set arrival [expr {[tcl::mathop::+ {*}[lmap flop $group { lindex $flop 3 }]] / [llength $group]}]
    set core [expr {[lindex $group 0 2] eq "core_clk"}]
    dict set info $net [list $arrival [centre $group] $core]
  }
  set core_nets [lsort -real -decreasing -index 1 [lmap {net item} $info {
    expr {[lindex $item 2] ? [list $net [lindex $item 0]] : [continue]}
  }]]
  set first [lindex $core_nets 0 0]
  set last [lindex $core_nets end 0]
  set sequence [list $first]
  set left [dict keys $info]
  set left [lsearch -all -inline -not -exact $left $first]
  if {$last ne $first} {
    set left [lsearch -all -inline -not -exact $left $last]
  }
  set here $first
  while {[llength $left]} {
    lassign [dict get $info $here] here_arrival here_centre
    set best ""
    set best_cost 1e30
    foreach net $left {
      lassign [dict get $info $net] arrival centre
      set rise [expr {$arrival - $here_arrival}]
      set cost [expr {[distance $here_centre $centre] + ($rise > 2.0 ? 1000.0 * $rise : 0.0) + ($rise < 0 ? -$rise : 0.0)}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    lappend sequence $best
    set left [lsearch -all -inline -not -exact $left $best]
    set here $best
  }
  if {$last ne $first} {
    lappend sequence $last
  }
  lmap net $sequence { dict get $groups $net }
}

# flop order within a leaf, nearest neighbour from the previous flop
proc flop_sequence {group from} {
  set ordered {}
  while {[llength $group]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach flop $group {
      set gap [distance $from [lrange $flop 4 5]]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set flop [lindex $group $best]
    lappend ordered $flop
    set group [lreplace $group $best $best]
    set from [lrange $flop 4 5]
  }
  return $ordered
}

# chain head, through the port buffer
proc head_net {index} {
  set net [[$::scan_block findBTerm "scan_in\[$index\]"] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]]} break
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# chain tail
# Each scan_out port gets a new driver of its own. The old path to the port may
# run through a repair buffer that also feeds functional loads, and such a
# buffer must keep its input. The old port buffer is removed below once it has
# no load.
# The new port net takes the port's name, since a net of another name would
# be written to the netlist as an assign.
proc tail_input {index} {
  set bterm [$::scan_block findBTerm "scan_out\[$index\]"]
  set old_net [$bterm getNet]
  $old_net rename "scan_out_previous_$index"
  set port_net [odb::dbNet_create $::scan_block [$bterm getName]]
  $bterm disconnect
  $bterm connect $port_net
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $::scan_block $master "scan_out_drive_$index"]
  [$buffer findITerm Y] connect $port_net
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# rewiring
# Repeaters left without loads on the old scan nets are removed afterwards.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
  set head [head_net $index]
  set tail [tail_input $index]
  set order {}
  set driver [driver_of $head]
  if {$driver ne ""} {
    set from [flop_location [$driver getInst]]
  } else {
    set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    set from [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  }
  foreach group [leaf_sequence [lindex $chains $index]] {
    set group [flop_sequence $group $from]
    lappend order {*}$group
    set from [lrange [lindex $group end] 4 5]
  }
  set previous $head
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
  [$tail getInst] setLocation {*}[lmap value [lrange [lindex $order end] 4 5] { expr {round($value * $dbu)} }]

  set clocks [lsort -unique [lmap flop $order { lindex $flop 2 }]]
  puts $report "chain $index: [llength $order] flops, scan_in\[$index\] to scan_out\[$index\], clocks [join $clocks {, }], [expr {[llength $order] % 2 ? "inverted" : "not inverted"}]"
  foreach flop $order { puts $report "  [[lindex $flop 0] getName]" }
  set leaf_count [llength [lsort -unique [lmap flop $order { lindex $flop 1 }]]]
  puts [format "scan order: chain %d has %d flops on %d leaves, arrivals %.1f to %.1f ps" $index [llength $order] \
    $leaf_count [lindex $order 0 3] [lindex $order end 3]]
}
close $report

set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set loads [llength [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
    if {$loads || [llength [$output getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set changed 1
  }
}
puts "scan order: $removed repeaters without loads removed"
