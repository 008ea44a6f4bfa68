set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# lane-pair regions released
# The columns hold each pair's logic through global placement. The tree builder
# and the repairs after it add cells that join no group, and the legalizer keeps
# those out of every region, which put the leaf buffers of the upper record
# banks into the 2 um channels, up to 60 um from their registers. The placed
# cells stay where they are.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# root gates at the clock corner
# The placer pulls each root gate toward its enable logic, far from the clock
# pins. The gate driven straight from a clock port is moved next to that port,
# so the whole tree starts in the south-west corner.
set row 2
foreach port {core_clk ctl_clk} {
  set bterm [$block findBTerm $port]
  set pin_x [[$bterm getBBox] xCenter]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![is_clock_gate $inst]} continue
    $inst setLocation $pin_x [expr {[$core yMin] + $row * $row_height}]
    $inst setPlacementStatus PLACED
    puts [format "clock corner: %s moved beside %s" [$inst getName] $port]
    incr row 2
  }
}

# gate sizes
# Gates that feed other gates carry the trunk across the die and get the
# strongest SLVT cell; the gates at the register banks get a small SLVT cell.
# Each gate level costs about 60 ps at the slow corner in the kit's x1 LVT cell.
set trunk_gate [$db findMaster ICGx4_ASAP7_75t_SL]
set bank_gate [$db findMaster ICGx2_ASAP7_75t_SL]
set trunk_count 0
set bank_count 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set feeds_gate 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal] && [is_clock_gate [$load getInst]]} {
      set feeds_gate 1
    }
  }
  if {$feeds_gate} {
    $inst swapMaster $trunk_gate
    incr trunk_count
  } else {
    $inst swapMaster $bank_gate
    incr bank_count
  }
}
puts "gate sizes: $trunk_count trunk gates, $bank_count bank gates"

# macro gates beside their macros
# A gate that clocks only macros is moved next to their clock pins, so that its
# branch can be rebuilt short after the tree.
set ::macro_gates {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  if {![llength $loads]} continue
  set macros_only 1
  foreach iterm $loads {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set macros_only 0
    }
  }
  if {!$macros_only} continue

  set x_min [[$block getDieArea] xMax]
  set y_sum 0
  foreach iterm $loads {
    set x_min [expr {min($x_min, [[$iterm getBBox] xMin])}]
    incr y_sum [[$iterm getBBox] yCenter]
  }
  $inst setLocation [expr {$x_min - 4 * $dbu}] [expr {$y_sum / [llength $loads]}]
  $inst setPlacementStatus PLACED
  lappend ::macro_gates [$inst getName]
}
puts "macro gates: [llength $::macro_gates] gates clock only macros"

# tree buffers without the delay cells
# The HB delay cells are free for hold repair, and the tree builder would take
# them too, which added 40 ps of insertion. They are freed again after the tree.
set_dont_use [get_lib_cells */HB*]

detailed_placement
