source [file dirname [info script]]/check_layout.tcl
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# die aspect ratio, east-west over north-south
set ratio_target 1.6
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
set ratio_passed [expr {abs($ratio - $ratio_target) <= 0.01 * $ratio_target}]
puts [format "die %.3f x %.3f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $ratio]

# utilization over the core area
# Standard cells and macros are counted. Tap, fill and decap cells are not,
# because they only fill the rows.
set utilization_target 53.0
set utilization_tolerance [expr {[info exists ::env(CHECK_UTILIZATION_TOLERANCE)] ? double($::env(CHECK_UTILIZATION_TOLERANCE)) : 1.0}]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![physical_only $master]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_passed [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}]
puts [format "core %.3f x %.3f um, %.1f um2" [um [$core dx]] [um [$core dy]] $core_area]
puts [format "standard cells %.1f um2, macros %.1f um2, utilization %.2f%%" $cell_area $macro_area $utilization]

check_result outline [expr {$ratio_passed && $utilization_passed}] \
  [format "ratio %.3f, utilization %.2f%%" $ratio $utilization] [format "1.6 within 1%%, 53%% within %.1f point" $utilization_tolerance]
