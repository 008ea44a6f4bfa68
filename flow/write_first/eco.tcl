# ECO_START_DB is the routed database of the release, ECO_OUT the folder of the
# result
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(FLOW_DIR)/load_setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_OUT)

# queries on the routed database
proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match SDFH* [master_of $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { error "eco: [llength $found] registers match $pattern" }
  return [lindex $found 0]
}

proc net_of {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: [$inst getName]/$pin_name is open" }
  return [$iterm getNet]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "eco: [$inst getName] has no output"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the true output of a held flag, from the inverter on its register's QN
proc held_nets {name} {
  set flop [register "u_ctl.${name}\$*"]
  set held_n [net_of $flop QN]
  set held {}
  foreach iterm [input_loads $held_n] {
    if {[string match INV* [master_of [$iterm getInst]]]} { lappend held [output_net [$iterm getInst]] }
  }
  if {[llength $held] != 1} { error "eco: $name has [llength $held] inverters on QN" }
  return [list $held_n [lindex $held 0]]
}

# a port's signal after its input buffer and any hold buffers, where it meets
# its logic, so that the new load sees the delay that the old loads see
proc port_tap {port} {
  set net [[ord::get_db_block] findNet $port]
  if {$net eq "NULL"} { error "eco: no net $port" }
  set taps {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [master_of $inst]]} {
        lappend pending [output_net $inst]
      } else {
        lappend taps $net
      }
    }
  }
  set taps [lsort -unique $taps]
  if {[llength $taps] != 1} { error "eco: $port meets its logic on [llength $taps] nets" }
  return [lindex $taps 0]
}

# the read's term ~(aw_held & w_held)
# Synthesis builds it either as one NAND2 of the two held flags, or as an
# inverter on their AND2, which the write's select shares. Every load of the
# term also takes ar_held, so that it serves the read alone.
lassign [held_nets aw_held] aw_held_n aw_held
lassign [held_nets w_held] w_held_n w_held
lassign [held_nets ar_held] ar_held_n ar_held

proc gates_of_both {first second pattern} {
  set found {}
  foreach iterm [input_loads $first] {
    set inst [$iterm getInst]
    if {![string match $pattern [master_of $inst]]} continue
    foreach other [input_loads $second] {
      if {[$other getInst] eq $inst} { lappend found $inst }
    }
  }
  return [lsort -unique $found]
}

set read_nand [gates_of_both $aw_held $w_held NAND2*]
set read_inverter {}
foreach gate [gates_of_both $aw_held $w_held AND2*] {
  foreach iterm [input_loads [output_net $gate]] {
    if {[string match INV* [master_of [$iterm getInst]]]} { lappend read_inverter [$iterm getInst] }
  }
}
if {[llength $read_nand] + [llength $read_inverter] != 1} {
  error "eco: [llength $read_nand] NAND2 gates and [llength $read_inverter] inverted AND2 gates of aw_held and w_held"
}
set read_term [lindex [concat $read_nand $read_inverter] 0]
foreach iterm [input_loads [output_net $read_term]] {
  set inputs [lmap pin [[$iterm getInst] getITerms] { $pin getNet }]
  if {[lsearch -exact $inputs $ar_held] < 0} {
    error "eco: [[$iterm getInst] getName] takes the read's term without ar_held"
  }
}
puts "eco: read term [$read_term getName] ([master_of $read_term]) drives [[output_net $read_term] getName]"

set awvalid [port_tap axi_awvalid]
set wvalid [port_tap axi_wvalid]
puts "eco: taps [$awvalid getName] and [$wvalid getName]"

# spare sets
# A set is free while every input of its cells is on its tie net.
proc spare_sets {} {
  set sets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_\d+_\d+)_flop0$} [$inst getName] -> name]} {
      lappend sets $name
    }
  }
  return $sets
}

proc set_is_free {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${name}_* [$inst getName]] || [string match *_tie* [$inst getName]]} continue
    foreach iterm [input_loads_all $inst] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${name}_low"} { return 0 }
    }
  }
  return 1
}

proc input_loads_all {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  return $pins
}

proc nearest_free_set {inst} {
  lassign [center $inst] x y
  set best ""
  foreach name [spare_sets] {
    if {![set_is_free $name]} continue
    lassign [center [[ord::get_db_block] findInst ${name}_flop0]] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no free spare set" }
  puts [format "eco: set %s is %.1f um from %s" $best [expr {$best_distance / [[ord::get_db_block] getDbUnitsPerMicron]}] [$inst getName]]
  return $best
}

set spare_set [nearest_free_set $read_term]

# edits
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "eco: net $name exists" }
  return $net
}

# The tie nets of the spares are dont_touch. They are released for the edit and
# held again after it.
set released_nets {}
proc release_net {net} {
  global released_nets
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend released_nets $net
  }
}

proc join_pin {inst pin_name net} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "eco: no pin [$inst getName]/$pin_name" }
  if {[$iterm getNet] ne "NULL"} {
    release_net [$iterm getNet]
    $iterm disconnect
  }
  release_net $net
  $iterm connect $net
}

set spares_used {}
proc spare {set kind} {
  set inst [[ord::get_db_block] findInst ${set}_$kind]
  if {$inst eq "NULL"} { error "eco: no spare ${set}_$kind" }
  $inst setDoNotTouch 0
  lappend ::spares_used [$inst getName]
  return $inst
}

# write waiting: (aw_held | AWVALID) & (w_held | WVALID)
# A NAND2 term takes the two halves in place of the held flags, so its output
# becomes ~write_waiting. An inverted term takes write_waiting from the set's
# AO22, (~aw_held & ~AWVALID) | (~w_held & ~WVALID), and its third inverter.
# Either way the term's loads stay as they are.
set awvalid_n [new_net u_ctl.awvalid_n]
set wvalid_n [new_net u_ctl.wvalid_n]
set aw_inverter [spare $spare_set inv0]
join_pin $aw_inverter A $awvalid
join_pin $aw_inverter Y $awvalid_n
set w_inverter [spare $spare_set inv1]
join_pin $w_inverter A $wvalid
join_pin $w_inverter Y $wvalid_n
if {[llength $read_nand] == 1} {
  set aw_waiting [new_net u_ctl.aw_waiting]
  set w_waiting [new_net u_ctl.w_waiting]
  set aw_gate [spare $spare_set nand0]
  join_pin $aw_gate A $aw_held_n
  join_pin $aw_gate B $awvalid_n
  join_pin $aw_gate Y $aw_waiting
  set w_gate [spare $spare_set nand1]
  join_pin $w_gate A $w_held_n
  join_pin $w_gate B $wvalid_n
  join_pin $w_gate Y $w_waiting
  foreach iterm [input_loads_all $read_term] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq $aw_held} {
      join_pin $read_term $pin_name $aw_waiting
    } elseif {[$iterm getNet] eq $w_held} {
      join_pin $read_term $pin_name $w_waiting
    }
  }
} else {
  set write_idle [new_net u_ctl.write_idle]
  set write_waiting [new_net u_ctl.write_waiting]
  set idle_gate [spare $spare_set andor0]
  join_pin $idle_gate A1 $aw_held_n
  join_pin $idle_gate A2 $awvalid_n
  join_pin $idle_gate B1 $w_held_n
  join_pin $idle_gate B2 $wvalid_n
  join_pin $idle_gate Y $write_idle
  set waiting_inverter [spare $spare_set inv2]
  join_pin $waiting_inverter A $write_idle
  join_pin $waiting_inverter Y $write_waiting
  join_pin $read_term A $write_waiting
}

set used_file [open $out/spares_used.txt w]
puts $used_file [join [lsort $spares_used] \n]
close $used_file
puts "eco: [llength $spares_used] spare cells used"

# nets whose pins changed
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $net
  }
}
foreach net [lsort -unique $released_nets] {
  $net setDoNotTouch 1
}
puts "eco: [llength [lsort -unique $released_nets]] dont_touch nets released for the edit and held again"
puts "eco: [llength $changed] nets changed"
set changed_file [open $out/changed_nets.txt w]
puts $changed_file [join [lsort [lmap net $changed { $net getName }]] \n]
close $changed_file

# routing of the changed nets
# Their wires are removed and routed again on the flow's signal layers, M2 to
# M7, so that V7 and the grid's layers above it stay as they are. A router that
# cured an antenna with a cell would break the metal-only rule, so the cell
# count is held.
set cell_count [llength [$block getInsts]]
set_routing_layers -signal M2-M7
global_route -start_incremental
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
set antennas [check_antennas]
puts "eco: $antennas antenna violations after routing"
if {[llength [$block getInsts]] != $cell_count} {
  error "eco: routing changed the cell count from $cell_count to [llength [$block getInsts]]"
}
if {$antennas > 0} {
  error "eco: antenna violations on the rerouted nets"
}

write_db $out/ahe.odb
write_def $out/ahe.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/ahe.v
