# core size from the scan netlist
# CORE_UTILIZATION is read by the floorplan after this hook. Each plain flop is
# counted at its scan twin's area here, because the flops are swapped only after
# the floorplan, and the core would otherwise come out too small.
source $::env(FLOW_DIR)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set netlist_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set netlist_area [expr {$netlist_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
  }
  set scan_area [expr {$scan_area + $area}]
}

set target $::env(CORE_UTILIZATION)
set ::env(CORE_UTILIZATION) [format %.3f [expr {$target * $netlist_area / $scan_area}]]
puts [format "outline: netlist %.1f um2, with scan %.1f um2, core %.1f um2 at %s%%, floorplan utilization set to %s%%" \
  $netlist_area $scan_area [expr {$scan_area * 100.0 / $target}] $target $::env(CORE_UTILIZATION)]
