# trunk repeaters at the plan's size
# The trunk from the clock port to the root gate and on to the unit gates is
# planned for BUFx12f repeaters (Clock tree). The tree builder left smaller
# ones there, which slowed a whole unit, and a BUFx24 that drove only the root
# gate and loaded the buffer before it. Each trunk repeater with at most four
# loads is therefore made a BUFx12f, and larger ones stay where they drive
# more, before the hold and setup repair of the tree step.
set block [ord::get_db_block]
set db [ord::get_db]
set repeater [$db findMaster BUFx12f_ASAP7_75t_SL]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set swapped {}
foreach gate [$block getInsts] {
  if {![string match ICGx4* [[$gate getMaster] getName]]} continue
  set driver [clock_driver [[$gate findITerm CLK] getNet]]
  while {$driver ne "" && [regexp {^BUFx(\d+)} [[$driver getMaster] getName] -> drive]} {
    set loads [llength [lsearch -all -inline -not [lmap iterm [[[$driver findITerm Y] getNet] getITerms] { $iterm isInputSignal }] 0]]
    if {($drive < 12 || $loads <= 4) && $drive != 12 && ![dict exists $swapped [$driver getName]]} {
      dict set swapped [$driver getName] [[$driver getMaster] getName]
      $driver swapMaster $repeater
    }
    set driver [clock_driver [[$driver findITerm A] getNet]]
  }
}
dict for {name master} $swapped {
  puts "trunk: $name $master to BUFx12f"
}
puts "trunk: [dict size $swapped] repeaters made BUFx12f"

# tree buffers in SLVT
# With the trunk at its size the latest register still saw the clock a few ps
# after the 350 ps limit, behind three levels of LVT buffers in its lane pair.
# Every buffer and inverter that the tree builder placed is made SLVT, which
# moves all registers earlier by about the same share and keeps the skew.
set fast 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  if {[regsub {_L$} [[$inst getMaster] getName] {_SL} fast_name] && [$db findMaster $fast_name] ne "NULL"} {
    $inst swapMaster [$db findMaster $fast_name]
    incr fast
  }
}
puts "tree: $fast buffers and inverters made SLVT"

source $::env(FLOW_DIR)/cts_post.tcl
