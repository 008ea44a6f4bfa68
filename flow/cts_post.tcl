set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# trunk repeaters in SLVT
# Every clock buffer between the port and a clock gate lies on the trunk, so
# it is swapped to the SLVT cell of the same size.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set trunk {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set driver [driver_inst [[$inst findITerm CLK] getNet]]
  while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    dict set trunk [$driver getName] $driver
    set driver [driver_inst [[$driver findITerm A] getNet]]
  }
}
foreach buffer [dict values $trunk] {
  set name [[$buffer getMaster] getName]
  if {[regsub {_L$} $name {_SL} fast_name]} {
    $buffer swapMaster [$db findMaster $fast_name]
  }
}
puts "trunk: [dict size $trunk] repeaters in SLVT"

# timing with the built tree
# The port budgets count from the mean register arrival, so the SDC is read
# again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

# control tree at the core tree's latency
# Transfers between the domains are timed as single-cycle paths, so the
# control tree is delayed at its root until its registers see the clock
# within 10 ps of the core registers' mean.
set ctl_net [[$block findBTerm ctl_clk] getNet]
set pin_box [[$block findBTerm ctl_clk] getBBox]
set location [list [expr {double([$pin_box xCenter]) / $dbu + 1.0}] [expr {double([$pin_box yMax]) / $dbu + 1.0}]]
set delay_count 0
while {$delay_count < 30} {
  set gap [expr {[mean_arrival core_clk] - [mean_arrival ctl_clk]}]
  if {$gap < 10.0} break
  set cell [expr {$gap > 40.0 ? "HB4xp67_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  insert_buffer -net [$ctl_net getName] -buffer_cell $cell -location $location \
    -buffer_name ctl_clk_delay -net_name ctl_clk_delay
  incr delay_count
  estimate_parasitics -placement
}
puts [format "control tree: %d delay cells, core mean %.1f ps, control mean %.1f ps" \
  $delay_count [mean_arrival core_clk] [mean_arrival ctl_clk]]

# macro clock branches
# The macros' typical views ask for 50 ps of hold at the fast corner, which a
# register launching on the same edge cannot give. Each macro gate drives its
# macros through a short chain of delay cells that ends ahead of the registers
# feeding them. The lead is 80 ps at the slow corner, about 45 ps at the fast
# one, where the inputs' setup slack allows it, and never less than 35 ps. The
# microcode address comes from the warp select in one cycle, so those macros
# keep 60 ps of setup slack on their inputs.
set lead_limit 80.0
set lead_floor 35.0
set lead_setup_reserve 60.0
proc input_setup_slack {cells} {
  set slacks [lmap pin [get_pins -of_objects $cells -filter "direction == input && is_clock == 0"] {
    set slack [get_property $pin slack_max]
    expr {[string is double -strict $slack] ? $slack : [continue]}
  }]
  tcl::mathfunc::min {*}$slacks
}
proc input_register_arrival {cells} {
  set inputs [get_pins -of_objects $cells -filter "direction == input && is_clock == 0"]
  set arrivals {}
  foreach register [get_fanin -to $inputs -startpoints_only -only_cells] {
    foreach clock_pin [get_pins -of_objects $register -filter "is_clock == 1"] {
      set arrival [get_property $clock_pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        lappend arrivals $arrival
      }
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc latest_arrival {iterms} {
  tcl::mathfunc::max {*}[lmap iterm $iterms {
    get_property [get_pins [$iterm getName]] arrival_max_rise
  }]
}

# the builder balanced each macro gate's branch to the registers, so the
# branch below the gate is taken out and the macros hang on the gate itself
proc branch_loads {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lassign [branch_loads [[$inst findITerm Y] getNet]] below_loads below_buffers
      lappend loads {*}$below_loads
      lappend buffers $inst {*}$below_buffers
    } else {
      lappend loads $iterm
    }
  }
  list $loads $buffers
}

# nets of a branch from a net up to its clock gate, nearest first, in the
# polarity of the first
proc branch_taps {net} {
  set taps [list $net]
  set inverted 0
  while {1} {
    set driver [driver_inst $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] kind]} break
    if {$kind eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
    if {!$inverted} {
      lappend taps $net
    }
  }
  return $taps
}

set macro_clock_loads {}
foreach gate_name $::macro_gates {
  set net [[[$block findInst $gate_name] findITerm GCLK] getNet]
  lassign [branch_loads $net] loads buffers
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach buffer $buffers {
    set output_net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
  dict set macro_clock_loads $gate_name $loads
}
estimate_parasitics -placement

dict for {gate_name loads} $macro_clock_loads {
  set gate [$block findInst $gate_name]
  set net [[$gate findITerm GCLK] getNet]
  set macros [get_cells [lsort -unique [lmap iterm $loads { [$iterm getInst] getName }]]]
  set macro_lead [expr {max($lead_floor, min($lead_limit, [input_setup_slack $macros] - $lead_setup_reserve))}]
  set target [expr {[input_register_arrival $macros] - $macro_lead}]
  set box [[lindex $loads 0] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu - 5.0}] [expr {double([$box yCenter]) / $dbu}]]
  # the macros' clock pins are heavy, so each macro gets its own driver
  foreach macro [lsort -unique [lmap iterm $loads { [$iterm getInst] getName }]] {
    set pins [lmap iterm $loads { expr {[[$iterm getInst] getName] eq $macro ? [$iterm getName] : [continue]} }]
    set pin_box [[$block findITerm [lindex $pins 0]] getBBox]
    insert_buffer -load_pins [get_pins $pins] -buffer_cell BUFx12f_ASAP7_75t_L \
      -location [list [expr {double([$pin_box xMin]) / $dbu - 4.0}] [expr {double([$pin_box yCenter]) / $dbu}]] \
      -buffer_name macro_clock_drive -net_name macro_clock_drive
  }
  detailed_placement
  estimate_parasitics -placement

  # a gate that the tree reaches too late for the lead is moved up its branch
  set gate_clock [$gate findITerm CLK]
  set best_net [$gate_clock getNet]
  set best_error [expr {abs([latest_arrival $loads] - $target)}]
  if {[latest_arrival $loads] > $target + 5.0} {
    foreach tap [lrange [branch_taps $best_net] 1 end] {
      $gate_clock disconnect
      $gate_clock connect $tap
      estimate_parasitics -placement
      set arrival [latest_arrival $loads]
      if {abs($arrival - $target) < $best_error} {
        set best_net $tap
        set best_error [expr {abs($arrival - $target)}]
      }
      if {$arrival < $target} break
    }
    $gate_clock disconnect
    $gate_clock connect $best_net
    estimate_parasitics -placement
  }

  set cells 0
  while {[latest_arrival $loads] < $target - 8.0 && $cells < 12} {
    set cell [expr {[latest_arrival $loads] < $target - 40.0 ? "HB2xp67_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    insert_buffer -net [$net getName] -buffer_cell $cell -location $location \
      -buffer_name macro_clock_delay -net_name macro_clock_delay
    incr cells
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "macro clocks: %s drives %d pins through %d cells at %.1f ps, target %.1f ps, lead %.1f ps" \
    $gate_name [llength $loads] $cells [latest_arrival $loads] $target $macro_lead]
}

source $::env(FLOW_DIR)/scan_order.tcl
estimate_parasitics -placement

# repair and legalize
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper
detailed_placement
check_placement -verbose
