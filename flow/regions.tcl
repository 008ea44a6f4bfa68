# lane-pair placement regions
# Each pair's cells are held to its own column, which reaches down into the
# upper part of the microcode band. A 2 um channel separates the columns. The
# legalizer keeps every cell outside a group out of its region, so the regions
# are removed again before the clock tree is built.
source $::env(FLOW_DIR)/columns.tcl

set members {}
foreach inst [$block getInsts] {
  if {[regexp {^\w*pair\\?\[(\d+)\\?\]} [$inst getName] -> pair]} {
    dict lappend members $pair $inst
  }
}

set channel 2.0
set bottom [expr {$core_y + 0.15 * $core_height}]
set top [expr {$core_y + $core_height}]

foreach pair [lsort -integer [dict keys $members]] {
  set left [expr {$pairs_x + $pair * $pair_width + $channel / 2}]
  set right [expr {$pairs_x + ($pair + 1) * $pair_width - $channel / 2}]
  set region [odb::dbRegion_create $block "pair_$pair"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region "pair_$pair"]
  foreach inst [dict get $members $pair] {
    if {![[$inst getMaster] isBlock]} {
      $group addInst $inst
    }
  }
  puts [format "regions: pair_%d holds %d cells in %.1f x %.1f um" $pair [llength [$group getInsts]] \
    [expr {$right - $left}] [expr {$top - $bottom}]]
}
