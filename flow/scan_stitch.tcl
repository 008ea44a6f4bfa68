# scan chain stitching by location
# The eight chains split all scan flops into vertical stripes of equal count
# from west to east. A chain runs north through the west half of its stripe and
# back south through the east half, so that both ends lie near the south edge.
# SDFH has only QN, so every stage inverts the shifted data. The clock tree stage
# orders each chain again by clock leaf (flow/scan_order.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

set flops [dict create core_clk {} ctl_clk {}]
set flop_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    error "scan stitch: [$inst getName] is clocked from '$root', not from core_clk or ctl_clk"
  }
  dict lappend flops $root $inst
  dict set flop_clock [$inst getName] $root
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# stripe order: north through the west half, south through the east half, in 5 um bands
proc chain_order {insts dbu} {
  set xs [lmap inst $insts { lindex [location $inst] 0 }]
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set band [expr {5 * $dbu}]
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {$y / $band}]
    if {$x < $middle} {
      set key [list 0 $row [expr {$row % 2 ? -$x : $x}]]
    } else {
      set key [list 1 [expr {-$row}] [expr {$row % 2 ? $x : -$x}]]
    }
    lappend keyed [list $key $inst]
  }
  set sorted [lsort -command {apply {{a b} {
    foreach p [lindex $a 0] q [lindex $b 0] {
      if {$p < $q} { return -1 }
      if {$p > $q} { return 1 }
    }
    return 0
  }}} $keyed]
  lmap item $sorted { lindex $item 1 }
}

# chain ends on core_clk flops
# The functional constraints time every scan port on core_clk, so a control
# flop at either end is swapped with the nearest core flop of its chain.
proc core_ends {chain flop_clock} {
  set first [lsearch -exact [lmap inst $chain { dict get $flop_clock [$inst getName] }] core_clk]
  set chain [linsert [lreplace $chain $first $first] 0 [lindex $chain $first]]
  set clocks [lmap inst $chain { dict get $flop_clock [$inst getName] }]
  set last [lindex [lsearch -all -exact $clocks core_clk] end]
  if {$last < [llength $chain] - 1} {
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  }
  return $chain
}

# scan_clk drives both clock pins in shift mode, so a chain may hold flops of
# both functional clocks
set all_flops [lsort -command {apply {{a b} {
  expr {[lindex [location $a] 0] - [lindex [location $b] 0]}
}}} [concat [dict get $flops core_clk] [dict get $flops ctl_clk]]]
set chain_count 8
set chains {}
set count [llength $all_flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $count / $chain_count}]
  set last [expr {($chain + 1) * $count / $chain_count - 1}]
  lappend chains [core_ends [chain_order [lrange $all_flops $first $last] $dbu] $flop_clock]
}

# scan_out ports are tied low in the netlist until they are stitched
proc free_output_port {bterm} {
  set net [$bterm getNet]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    $term disconnect
    if {[string match TIE* [[$inst getMaster] getName]]} {
      set used 0
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [$other isSignal]} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $inst }
    }
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_net [free_output_port [$block findBTerm "scan_out\[$index\]"]]
  set previous $in_net
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # the last stage drives the port through a buffer, since its QN net is functional
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[location [lindex $chain end]]
  $buffer setPlacementStatus PLACED

  puts $report "chain $index: [llength $chain] flops, scan_in\[$index\] to scan_out\[$index\], [expr {[llength $chain] % 2 ? "inverted" : "not inverted"}]"
  foreach inst $chain { puts $report "  [$inst getName]" }
  puts "scan stitch: chain $index has [llength $chain] flops"
  incr index
}
close $report

global_connect
