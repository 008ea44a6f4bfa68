# spare sets for metal-only fixes
# The pitch keeps every point of the standard-cell area within 20 um of a set
# once the sets that fall on macros are moved or dropped. A 7 x 4 grid would
# reach 18.6 um on an empty core, but the context macros take eight of its
# points, which leaves flops 63 um from a set.
set ::spare_pitch_x 19.6
set ::spare_pitch_y 27.5
set ::spare_macro_halo 2.0
set ::spare_clearance 1.0
set ::spare_move_limit 4.0

# cells of one set
# The kit has no mux cell, so the AO22 with one of the inverters on its select
# serves as the 2:1 mux. The flop is a scan flop, so that a fix that uses it
# can also put it on a chain.
set ::spare_kinds {
  nand NAND2x1_ASAP7_75t_L 2
  nor NOR2x1_ASAP7_75t_L 2
  inv INVx2_ASAP7_75t_L 3
  buf BUFx2_ASAP7_75t_L 2
  andor AO22x1_ASAP7_75t_L 1
  flop SDFHx1_ASAP7_75t_L 1
}
set ::spare_tie TIELOx1_ASAP7_75t_L

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach master_name [concat [lmap {kind master count} $::spare_kinds { set master }] $::spare_tie] {
  if {[$db findMaster $master_name] eq "NULL"} {
    error "spares: no cell $master_name"
  }
  # scan flops are kept from synthesis and repair alone
  foreach pattern [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}] {
    if {$pattern ne "SDF*" && [string match $pattern $master_name]} {
      error "spares: $master_name is a dont-use cell ($pattern)"
    }
  }
}

# standard-cell area before the spares
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# macros with their halos
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [$inst getName] [list \
    [expr {double([$box xMin]) / $dbu - $::spare_macro_halo}] [expr {double([$box yMin]) / $dbu - $::spare_macro_halo}] \
    [expr {double([$box xMax]) / $dbu + $::spare_macro_halo}] [expr {double([$box yMax]) / $dbu + $::spare_macro_halo}]]
}

proc spare_keepout_at {x y keepouts margin} {
  foreach {name box} $keepouts {
    lassign $box left bottom right top
    if {$x > $left - $margin && $x < $right + $margin && $y > $bottom - $margin && $y < $top + $margin} {
      return $name
    }
  }
  return ""
}

# grid points at the centres of equal cells of the core
# The column and row counts are rounded up, so the real pitch is at most the
# one set above.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set columns [expr {int(ceil(($core_right - $core_left) / $::spare_pitch_x))}]
set rows [expr {int(ceil(($core_top - $core_bottom) / $::spare_pitch_y))}]
set step_x [expr {($core_right - $core_left) / $columns}]
set step_y [expr {($core_top - $core_bottom) / $rows}]
puts [format "spares: grid of %d x %d points at %.2f x %.2f um" $columns $rows $step_x $step_y]

# A point on a macro or its halo moves to the nearest point that is a
# clearance away from every halo. That point lies on the edges of the grown
# boxes, since these are rectangles.
set edges_x {}
set edges_y {}
foreach {name box} $keepouts {
  lassign $box left bottom right top
  lappend edges_x [expr {$left - $::spare_clearance}] [expr {$right + $::spare_clearance}]
  lappend edges_y [expr {$bottom - $::spare_clearance}] [expr {$top + $::spare_clearance}]
}
set points {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$core_left + ($column + 0.5) * $step_x}]
    set y [expr {$core_bottom + ($row + 0.5) * $step_y}]
    set macro [spare_keepout_at $x $y $keepouts $::spare_clearance]
    if {$macro eq ""} {
      lappend points $column $row $x $y
      continue
    }
    set best ""
    set best_distance $::spare_move_limit
    foreach free_x [concat $x $edges_x] {
      foreach free_y [concat $y $edges_y] {
        set distance [expr {hypot($free_x - $x, $free_y - $y)}]
        if {$distance > $best_distance} continue
        if {$free_x < $core_left || $free_x > $core_right || $free_y < $core_bottom || $free_y > $core_top} continue
        if {[spare_keepout_at $free_x $free_y $keepouts $::spare_clearance] ne ""} continue
        set best [list $free_x $free_y]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts [format "spares: set %d_%d dropped, %s covers (%.1f, %.1f) and no free point is within %.1f um" \
        $column $row $macro $x $y $::spare_move_limit]
    } else {
      puts [format "spares: set %d_%d moved %.1f um to (%.1f, %.1f), clear of %s" \
        $column $row $best_distance {*}$best $macro]
      lappend points $column $row {*}$best
    }
  }
}

# sets
# Every input, the flop's clock included, is tied to the set's own tie cell,
# and no output gets a net. The cells stand in a line across the point with
# the tie cell in the middle, and detailed placement legalizes them.
set spare_cells {}
set dont_touch_cells {}
set tie_nets {}
set spare_area 0.0
foreach {column row x y} $points {
  set name spare_${column}_${row}
  set net [odb::dbNet_create $block ${name}_low]
  lappend tie_nets ${name}_low
  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] ${name}_tie]
  [$tie findITerm L] connect $net
  set line {}
  foreach {kind master_name count} $::spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$kind$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      lappend line $inst
      if {$kind ne "flop"} {
        lappend dont_touch_cells [$inst getName]
      }
    }
  }
  lappend dont_touch_cells ${name}_tie
  set middle [expr {[llength $line] / 2}]
  set line [linsert $line $middle $tie]

  set width 0
  foreach inst $line {
    incr width [[$inst getMaster] getWidth]
  }
  set cell_x [expr {round($x * $dbu) - $width / 2}]
  set cell_y [expr {round($y * $dbu)}]
  foreach inst $line {
    lappend spare_cells [$inst getName]
    $inst setOrient R0
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    incr cell_x [[$inst getMaster] getWidth]
    set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }

  # The legalizer keeps cells outside a group out of its region, so a set
  # inside a region joins that region's group.
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
        foreach group [$region getGroups] {
          foreach inst $line {
            $group addInst $inst
          }
        }
      }
    }
  }
}
global_connect

# The flops stay free of dont_touch, because the clock tree builder stops on a
# dont_touch register even when its clock pin is tied.
set_dont_touch [get_cells $dont_touch_cells]
set_dont_touch [get_nets $tie_nets]

# distance from every flop and from the free core area to the nearest set
set ties {}
foreach {column row x y} $points {
  lappend ties $x $y
}
set farthest_flop 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set flop_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set flop_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest inf
  foreach {x y} $ties {
    set nearest [expr {min($nearest, hypot($flop_x - $x, $flop_y - $y))}]
  }
  set farthest_flop [expr {max($farthest_flop, $nearest)}]
}
set farthest_point 0.0
for {set point_x [expr {ceil($core_left)}]} {$point_x <= $core_right} {set point_x [expr {$point_x + 1.0}]} {
  for {set point_y [expr {ceil($core_bottom)}]} {$point_y <= $core_top} {set point_y [expr {$point_y + 1.0}]} {
    set nearest inf
    foreach {x y} $ties {
      set nearest [expr {min($nearest, hypot($point_x - $x, $point_y - $y))}]
    }
    if {$nearest > $farthest_point && [spare_keepout_at $point_x $point_y $keepouts 0.0] eq ""} {
      set farthest_point $nearest
    }
  }
}

puts [format "spares: %d sets, %d cells, %.1f um2, %.2f%% of %.0f um2 of standard cells" \
  [expr {[llength $points] / 4}] [llength $spare_cells] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts [format "spares: farthest flop %.1f um and farthest free point %.1f um from a set" $farthest_flop $farthest_point]
