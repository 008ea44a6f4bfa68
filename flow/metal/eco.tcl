# METAL_START_DB is the routed database of release 1.2, METAL_OUT the folder of
# the result
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(METAL_START_DB)
set ::clock_tree_built 1
read_sdc $::env(METAL_SDC)
source $::env(FLOW_DIR)/load_setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(METAL_OUT)

# queries on the routed database
proc cell {name {master_pattern *}} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  if {![string match $master_pattern [[$inst getMaster] getName]]} {
    error "eco: $name is [[$inst getMaster] getName], not $master_pattern"
  }
  return $inst
}

proc pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin [$inst getName]/$pin" }
  return $iterm
}

proc net_of {inst pin_name} {
  set net [[pin $inst $pin_name] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin_name is open" }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco: no driver on [$net getName]"
}

proc named_net {name master_pattern} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  set master [[[driver $net] getMaster] getName]
  if {![string match $master_pattern $master]} { error "eco: $name is driven by $master, not $master_pattern" }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# nets of release 1.2 that the new logic reads
# The write of CTRL is the select of the ENABLE register's data gate, an AO33
# of the control reset with the hold and write terms.
set enable [cell {u_ctl.enable$_SDFFE_PP0P_} SDFH*]
set enable_data [driver [net_of $enable D]]
if {![string match AO33* [[$enable_data getMaster] getName]]} { error "eco: ENABLE's data gate is not an AO33" }
set ctrl_write [net_of $enable_data B2]
set ctrl_write_n [net_of $enable_data A2]
set reset_buffer [driver [net_of $enable_data A1]]
if {![string match INV* [[$reset_buffer getMaster] getName]]} { error "eco: the control reset reaches ENABLE's data gate through [[$reset_buffer getMaster] getName]" }
set ctl_reset [net_of $reset_buffer A]
set wdata1_n [net_of [cell {u_ctl.w_data[1]$_DFFE_PP_} SDFH*] QN]
set control_leaf [net_of $enable CLK]

# A CTRL read is ar_addr = 0. The read mux already decodes bits [15:5] and
# [1:0] = 0. The load of axi_rdata on a read served in IDLE is taken before
# the control reset joins it, because the shared load enable of every
# axi_rdata bit also holds the microcode read's completion.
set low_window [named_net u_ctl._0313_ INV*]
foreach bit {2 3 4} {
  set address_n($bit) [net_of [cell "u_ctl.ar_addr\[$bit\]\$_DFFE_PP_" SDFH*] QN]
}
set rdata1 [cell {u_ctl.axi_rdata[1]$_SDFFE_PP0P_} SDFH*]
set rdata1_data [net_of $rdata1 D]
set read_served [named_net u_ctl._0209_ AND2*]

# The reserved bits of the instruction meet in one AND5 of the unsupported
# check, and bit 28 reaches it alone on input E.
set reserved28 [cell {u_sequencer.instr[28]$_DFF_P_} SDFH*]
set reserved28_n [net_of $reserved28 QN]
set reserved_gate {}
foreach iterm [$reserved28_n getITerms] {
  if {[$iterm isInputSignal] && [string match AND5* [[[$iterm getInst] getMaster] getName]]} {
    lappend reserved_gate $iterm
  }
}
if {[llength $reserved_gate] != 1 || [[lindex $reserved_gate 0] getMTerm] eq "NULL" || [[[lindex $reserved_gate 0] getMTerm] getName] ne "E"} {
  error "eco: instr\[28\] does not reach exactly one AND5 input E"
}
set reserved_gate [lindex $reserved_gate 0]
set not_texel [named_net u_sequencer._0968_ *]

# spare sets
# The register's set is the complete set nearest the ENABLE register, and the
# decode's the complete set nearest the reserved-bit gate.
proc spare_sets {} {
  set sets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_\d+_\d+)_flop0$} [$inst getName] -> name]} {
      lappend sets $name
    }
  }
  return $sets
}

proc nearest_set {inst} {
  lassign [center $inst] x y
  set best ""
  foreach name [spare_sets] {
    lassign [center [cell ${name}_flop0]] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  puts [format "eco: set %s is %.1f um from %s" $best [expr {$best_distance / [[ord::get_db_block] getDbUnitsPerMicron]}] [$inst getName]]
  return $best
}

set spares_used {}
set control_set [nearest_set $enable]
set decode_set [nearest_set [$reserved_gate getInst]]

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

# The tie nets of the spares and the clock nets are dont_touch. They are
# released for the edit and held again after it.
set released_nets {}
proc release_net {net} {
  global released_nets
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend released_nets $net
  }
}

proc join_pin {inst pin_name net} {
  set iterm [pin $inst $pin_name]
  if {[$iterm getNet] ne "NULL"} {
    release_net [$iterm getNet]
    $iterm disconnect
  }
  release_net $net
  $iterm connect $net
}

proc spare {set kind} {
  set inst [cell ${set}_$kind]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${set}_low")} {
      error "eco: spare [$inst getName] is in use"
    }
  }
  $inst setDoNotTouch 0
  lappend ::spares_used [$inst getName]
  return $inst
}

# TEX_DEFER register
# The flop keeps the true value like every register of the netlist, and its
# inverted output feeds the mux, so the data is ctl_rst_n & ~mux.
set flop [spare $control_set flop0]
set tex_defer_n [new_net u_ctl.tex_defer_n]
set tex_defer_mux_n [new_net u_ctl.tex_defer_mux_n]
set tex_defer_next [new_net u_ctl.tex_defer_next]
set mux [spare $control_set andor0]
join_pin $mux A1 $ctrl_write_n
join_pin $mux A2 $tex_defer_n
join_pin $mux B1 $ctrl_write
join_pin $mux B2 $wdata1_n
join_pin $mux Y $tex_defer_mux_n
set reset_gate [spare $control_set nor0]
join_pin $reset_gate A $ctl_reset
join_pin $reset_gate B $tex_defer_mux_n
join_pin $reset_gate Y $tex_defer_next
join_pin $flop D $tex_defer_next
join_pin $flop QN $tex_defer_n
join_pin $flop CLK $control_leaf

# scan hop
# The nearest hop between two flops on the same leaf as the spare flop, so that
# the shift path sees no skew between trees.
lassign [center $flop] fx fy
set best ""
foreach iterm [$control_leaf getITerms] {
  set to [$iterm getInst]
  if {$to eq $flop || ![string match SDFH* [[$to getMaster] getName]]} continue
  set scan_net [net_of $to SI]
  set from [driver $scan_net]
  if {![string match SDFH* [[$from getMaster] getName]] || [[net_of $from CLK] getName] ne [$control_leaf getName]} continue
  lassign [center $to] tx ty
  lassign [center $from] sx sy
  set detour [expr {hypot($tx - $fx, $ty - $fy) + hypot($sx - $fx, $sy - $fy)}]
  if {$best eq "" || $detour < $best} {
    set best $detour
    set hop [list $from $to $scan_net]
  }
}
lassign $hop hop_from hop_to hop_net
puts [format "eco: scan hop %s -> %s broken, %.1f um of detour" [$hop_from getName] [$hop_to getName] [expr {$best / $dbu}]]
join_pin $flop SI $hop_net
join_pin $flop SE [net_of $hop_to SE]
join_pin $hop_to SI $tex_defer_n

# CTRL read decode
set read_low [new_net u_ctl.ctrl_read_low_n]
set read_mid [new_net u_ctl.ctrl_read_mid]
set read_ctrl [new_net u_ctl.ctrl_read]
set decode_low [spare $control_set nand0]
join_pin $decode_low A $low_window
join_pin $decode_low B $address_n(2)
join_pin $decode_low Y $read_low
set decode_mid [spare $control_set nand1]
join_pin $decode_mid A $address_n(3)
join_pin $decode_mid B $address_n(4)
join_pin $decode_mid Y $read_mid
set decode_all [spare $control_set nor1]
join_pin $decode_all A $read_low
join_pin $decode_all B $read_mid
join_pin $decode_all Y $read_ctrl

# read-back into axi_rdata[1]: old data | (CTRL read served & ctl_rst_n & TEX_DEFER)
set rdata1_old_n [new_net u_ctl.rdata1_old_n]
set read_served_n [new_net u_ctl.ctrl_read_served_n]
set read_bit [new_net u_ctl.ctrl_read_bit]
set read_bit_n [new_net u_ctl.ctrl_read_bit_n]
set read_bit_reset [new_net u_ctl.ctrl_read_bit_reset]
set read_bit_reset_n [new_net u_ctl.ctrl_read_bit_reset_n]
set rdata1_next [new_net u_ctl.rdata1_next]
set old_inverter [spare $control_set inv0]
join_pin $old_inverter A $rdata1_data
join_pin $old_inverter Y $rdata1_old_n
set served_gate [spare $decode_set nand0]
join_pin $served_gate A $read_ctrl
join_pin $served_gate B $read_served
join_pin $served_gate Y $read_served_n
set bit_gate [spare $decode_set nor0]
join_pin $bit_gate A $read_served_n
join_pin $bit_gate B $tex_defer_n
join_pin $bit_gate Y $read_bit
set bit_inverter [spare $decode_set inv0]
join_pin $bit_inverter A $read_bit
join_pin $bit_inverter Y $read_bit_n
set read_reset_gate [spare $decode_set nor1]
join_pin $read_reset_gate A $read_bit_n
join_pin $read_reset_gate B $ctl_reset
join_pin $read_reset_gate Y $read_bit_reset
set reset_inverter [spare $decode_set inv1]
join_pin $reset_inverter A $read_bit_reset
join_pin $reset_inverter Y $read_bit_reset_n
set merge_gate [spare $decode_set nand1]
join_pin $merge_gate A $rdata1_old_n
join_pin $merge_gate B $read_bit_reset_n
join_pin $merge_gate Y $rdata1_next
join_pin $rdata1 D $rdata1_next

# defer decision
# Input E of the reserved-bit gate becomes ~r28 & ~(TEX & TEX_DEFER), which an
# AO22 forms from inputs that exist: (~r28 & ~tex) | (~r28 & ~TEX_DEFER).
set reserved_seen_n [new_net u_sequencer.reserved28_seen_n]
set defer_gate [spare $decode_set andor0]
join_pin $defer_gate A1 $reserved28_n
join_pin $defer_gate A2 $not_texel
join_pin $defer_gate B1 $reserved28_n
join_pin $defer_gate B2 $tex_defer_n
join_pin $defer_gate Y $reserved_seen_n
$reserved_gate disconnect
$reserved_gate connect $reserved_seen_n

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
