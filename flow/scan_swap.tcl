# scan flop swap
# Every plain flop becomes its scan twin, with SE on scan_en. SI stays open
# until the chains are stitched by location after the first global placement.
# The twin has more pins, which swapMaster refuses, so each flop is rebuilt
# under its own name with its nets.
source $::env(FLOW_DIR)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: port scan_en drives no net"
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend plain "[$inst getName] ([$master getName])"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops swapped"
if {[llength $plain]} {
  error "scan swap: flops without a scan twin: [lrange $plain 0 9]"
}
