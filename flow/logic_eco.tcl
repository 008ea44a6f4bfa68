# ECO_START_DB is the routed database of the release, ECO_EDITS the cone edits
# from eco_cone.py, ECO_OUT the folder of the result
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
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(ECO_OUT)

# start cells and their placement status
# After the edits, every cell of the release is locked while the new cells are
# legalized, and every cell and untouched net is kept from the repairs, which
# then act on the new cells and the nets that the edits changed alone.
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

# net signatures, to find the nets whose pins the edits change
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return $pins
}

global_route
set before [net_pins]
global_route -start_incremental

# edit commands of the generated list
proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master} {
  odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name
}

proc eco_pin {inst pin} {
  set cell [[ord::get_db_block] findInst $inst]
  if {$cell eq "NULL"} { error "eco: no cell $inst" }
  set iterm [$cell findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $inst/$pin" }
  return $iterm
}

proc eco_join {inst pin net} {
  if {$net eq "NULL"} { error "eco: no net for $inst/$pin" }
  [eco_pin $inst $pin] connect $net
}

proc eco_connect {inst pin name} {
  eco_join $inst $pin [[ord::get_db_block] findNet $name]
}

# a register, macro or clock gate output of the start database
proc eco_connect_start {inst pin start_inst start_pin} {
  eco_join $inst $pin [[eco_pin $start_inst $start_pin] getNet]
}

# a net of the start database that has the same structure as in the new netlist
proc eco_connect_net {inst pin name} {
  eco_join $inst $pin [[ord::get_db_block] findNet $name]
}

# an input port, after its input buffer
proc eco_connect_port {inst pin port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[lindex $loads 0] getInst] findITerm Y]
    set net [$net getNet]
  }
  eco_join $inst $pin $net
}

set old_data_nets {}
set registers {}
proc eco_replace_data {register pin name} {
  global old_data_nets registers
  lappend registers $register
  set iterm [eco_pin $register $pin]
  lappend old_data_nets [[$iterm getNet] getName]
  $iterm disconnect
  eco_connect $register $pin $name
}

source $::env(ECO_EDITS)
set new_cells [lmap inst [$block getInsts] { expr {[dict exists $start_cells [$inst getName]] ? [continue] : $inst} }]
puts "eco: [llength $new_cells] cells copied from the new cones"

# dead logic
# Gates and buffers that drove only the replaced data pins are removed, back to
# the registers, ports and cells that still have other loads.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc has_loads {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

set removed {}
set pending $old_data_nets
while {[llength $pending]} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [has_loads $net]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match {SDF*} [$master getName]] || [string match {ICG*} [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [[$iterm getNet] getName]
    }
  }
  lappend removed "[$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set removed_file [open $out/removed_cells.txt w]
puts $removed_file [join $removed \n]
close $removed_file
puts "eco: [llength $removed] cells removed that drove nothing"

# nets whose pins the edits changed
set changed_nets {}
dict for {name pins} [net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed_nets $name
  }
}
puts "eco: [llength $changed_nets] nets changed by the edits"

foreach inst [$block getInsts] {
  $inst setDoNotTouch [dict exists $start_cells [$inst getName]]
}
foreach net [$block getNets] {
  $net setDoNotTouch [expr {![$net isSpecial]}]
}
foreach name $changed_nets {
  [$block findNet $name] setDoNotTouch 0
}

# placement of the new cells
# Each new cell starts at the mean of the pins it connects to, cells of the
# start database fixed and new cells in their last place, and the legalizer
# then moves only the new cells to free sites.
proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set start_location [cell_center [$block findInst [lindex $registers 0]]]
foreach inst $new_cells {
  $inst setLocation {*}$start_location
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [cell_center [$other getInst]] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    }
  }
}

foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
global_connect
detailed_placement
check_placement

# timing of the new logic
# Only new cells and nets are free, so hold buffers and sizing go on the copied
# cones and on the replaced data pins alone.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 30
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [dict get $start_cells $name]
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# routing of new and changed nets
# Nets whose pins the edit changed lose their wires and are routed again, and
# every other wire stays.
global_route -end_incremental
set rerouted {}
dict for {name pins} [net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
}
set rerouted_file [open $out/rerouted_nets.txt w]
puts $rerouted_file [join $rerouted \n]
close $rerouted_file
puts "eco: [llength $rerouted] nets rerouted"
detailed_route -droute_end_iter 64 -verbose 0

# antennas on the new wires
set antennas [check_antennas]
puts "eco: $antennas antenna violations after routing"
if {$antennas > 0} {
  repair_antennas
  detailed_route -droute_end_iter 64 -verbose 0
  check_antennas
}

# fill, supplies and the written views
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $out/ahe.odb
write_def $out/ahe.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/ahe.v
