# memory macro placement
# Positions follow from the core box, so the same script serves a new outline.
# The macro pins sit on M4 at the left edge of the LEF view, so only R0 and MY are used.
source $::env(FLOW_DIR)/columns.tcl

set microcode {}
set context {}
set staging {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x64"} {
    lappend microcode $name
  } elseif {$master eq "fakeregfile_64x64" && [regexp {pair\\?\[(\d+)\\?\]} $name -> pair]} {
    dict lappend context $pair $name
  } elseif {$master eq "fakeregfile_64x64" && [string match *u_texel* $name]} {
    lappend staging $name
  } elseif {[[$inst getMaster] isBlock]} {
    error "macros: $name ($master) has no place in the floorplan"
  }
}
if {[llength $microcode] != 2 || [llength $staging] != 2 || [dict size $context] != $pair_count} {
  error "macros: expected 2 microcode macros, $pair_count context pairs and 2 staging macros"
}

# place_macro moves a macro onto the routing grid, which can push it a few nm
# past the core edge, so it is stepped back inside
proc place_inside {name orientation x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  place_macro -macro_name $name -orientation $orientation -location [list $x $y]
  set box [[$block findInst $name] getBBox]
  set over_x [expr {max(0, [$box xMax] - [$core xMax]) - max(0, [$core xMin] - [$box xMin])}]
  set over_y [expr {max(0, [$box yMax] - [$core yMax]) - max(0, [$core yMin] - [$box yMin])}]
  if {$over_x != 0 || $over_y != 0} {
    set x [expr {$x - double($over_x) / $dbu - 0.05 * ($over_x > 0) + 0.05 * ($over_x < 0)}]
    set y [expr {$y - double($over_y) / $dbu - 0.05 * ($over_y > 0) + 0.05 * ($over_y < 0)}]
    [$block findInst $name] setPlacementStatus PLACED
    place_macro -macro_name $name -orientation $orientation -location [list $x $y]
  }
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# microcode on the south edge, pin edges facing the sequencer between them
# The banks stand flush with the south edge, which leaves a 3 um channel between
# their tops and the feet of the context stacks. Lifted by 4.3 um, a bank corner
# met a stack corner and the nets between pair 1 and the sequencer overflowed
# on M6 there.
lassign [lsort -dictionary $microcode] west_bank east_bank
lassign [macro_size $west_bank] ram_width ram_height
place_inside $west_bank MY [expr {$microcode_west_x - $ram_width}] $core_y
place_inside $east_bank R0 $microcode_east_x $core_y

# context stacks against the north edge, at the east side of each lane-pair
# column, pins facing west to that pair's lanes
foreach pair [lsort -integer [dict keys $context]] {
  set top [expr {$core_y + $core_height}]
  foreach name [lsort -dictionary [dict get $context $pair]] {
    lassign [macro_size $name] width height
    place_inside $name R0 [lindex $context_x $pair] [expr {$top - $height}]
    set top [expr {double([[[$block findInst $name] getBBox] yMin]) / $dbu - 0.5}]
  }
}

# texel staging against the north-east corner, pins facing west
set top [expr {$core_y + $core_height}]
foreach name [lsort -dictionary $staging] {
  lassign [macro_size $name] width height
  place_inside $name R0 [expr {$core_x + $core_width - $width}] [expr {$top - $height}]
  set top [expr {double([[[$block findInst $name] getBBox] yMin]) / $dbu - 0.5}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
