# CHECK_DEF names the placed layout and CHECK_CONFIG the flow settings
# With CHECK_SPARES_ONLY set, only the spare rules are judged, as on a routed
# layout, whose fillers and repairs the other rules do not allow for.
# CHECK_SPARES_IN_USE lists the spare cells that a metal-only fix has wired;
# they are reported and held to their sizes and places, and their sets no
# longer count as complete.
set failures {}
set judging [expr {![info exists ::env(CHECK_SPARES_ONLY)]}]
proc fail {text} {
  global failures judging
  if {!$judging} return
  lappend failures $text
  puts "FAIL $text"
}
proc pass {text} {
  global judging
  if {$judging} { puts "pass $text" }
}

# layout
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/fakeram_256x64.lef
read_lef $platform/fakeregfile_64x64.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# flow settings, with those of the files that they include
# An include may name its path from the including file's own folder, as make
# gives it by $(dir $(lastword $(MAKEFILE_LIST))).
proc read_settings {path} {
  set settings {}
  set config [open $path]
  foreach line [split [read $config] \n] {
    if {[regexp {^\s*include\s+(.*?)\s*$} $line -> included]} {
      set included [string map [list {$(dir $(lastword $(MAKEFILE_LIST)))} [file dirname $path]/] $included]
      set settings [dict merge $settings [read_settings $included]]
    } elseif {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
  return $settings
}
set settings [read_settings $::env(CHECK_CONFIG)]

# targets
set utilization_target 53.0
set utilization_repair_allowance 5.0
set aspect_target 1.6
set corner_clearance 20.0
set chain_count 8
set chain_balance 1.0
set signal_top_layer M7

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect [expr {double([$core dx]) / [$core dy]}]
set message [format "core %.2f x %.2f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]
if {abs($aspect - $aspect_target) <= 0.01 * $aspect_target} { pass $message } else { fail $message }
if {[dict get $settings CORE_ASPECT_RATIO] != [expr {1.0 / $aspect_target}]} {
  fail "flow setting CORE_ASPECT_RATIO is [dict get $settings CORE_ASPECT_RATIO], not [expr {1.0 / $aspect_target}]"
}
if {[dict get $settings CORE_UTILIZATION] != $utilization_target} {
  fail "flow setting CORE_UTILIZATION is [dict get $settings CORE_UTILIZATION], not $utilization_target"
}

# utilization of cells, taps and macros over the core
set cell_area 0.0
set standard_area 0.0
set macros {}
set flops {}
set plain_flops {}
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set standard_area [expr {$standard_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  } elseif {[string match SDFH* [$master getName]]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
    lappend plain_flops $inst
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set message [format "utilization %.1f%% against %.0f%% plus %.0f for repair" $utilization $utilization_target $utilization_repair_allowance]
if {$utilization >= $utilization_target - 1.0 && $utilization <= $utilization_target + $utilization_repair_allowance} {
  pass $message
} else {
  fail $message
}

# macros
set corner_x [expr {[$die xMin] + $corner_clearance * $dbu}]
set corner_y [expr {[$die yMin] + $corner_clearance * $dbu}]
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} { fail "macro $name is $orient, not R0 or MY" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] < $corner_x && [$box yMin] < $corner_y} {
    fail "macro $name lies within $corner_clearance um of the south-west corner"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}
pass "[llength $macros] macros checked"
# two microcode banks, two staging macros and a context pair for each lane pair
set pairs {}
foreach inst [$block getInsts] {
  if {[regexp {^g_pair\\?\[(\d+)\\?\]} [$inst getName] -> pair]} {
    dict set pairs $pair 1
  }
}
set expected_macros [expr {4 + 2 * [dict size $pairs]}]
if {[llength $macros] != $expected_macros} { fail "[llength $macros] macros, not $expected_macros" }

# pin sides
set sides {
  {hit_* west} {vrd_* west} {tex_* east} {axi_* south}
  {core_clk corner} {ctl_clk corner} {core_rst_n corner} {ctl_rst_n corner}
  {scan_en corner} {scan_in* corner} {scan_out* corner}
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side ""
  foreach rule $sides {
    if {[string match [lindex $rule 0] $name]} { set side [lindex $rule 1]; break }
  }
  if {$side eq ""} {
    if {[$bterm getSigType] ni {POWER GROUND}} { fail "port $name has no side"; incr misplaced }
    continue
  }
  set box [$bterm getBBox]
  set west [expr {[$box xMin] <= [$die xMin]}]
  set east [expr {[$box xMax] >= [$die xMax]}]
  set south [expr {[$box yMin] <= [$die yMin]}]
  switch $side {
    west { set ok $west }
    east { set ok $east }
    south { set ok $south }
    corner { set ok [expr {($west || $south) && [$box xMax] <= $corner_x && [$box yMax] <= $corner_y}] }
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER} || !$ok} {
    fail [expr {$side eq "corner" ? "port $name is not in the south-west corner" : "port $name is not on the $side edge"}]
    incr misplaced
  }
}
if {!$misplaced} { pass "[llength [$block getBTerms]] ports on their sides" }

# signal layers
foreach {name limit} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $limit} {
    fail "flow setting $name is not $limit"
  }
}
set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [expr {$judging ? [$block getNets] : {}}] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach layer [lmap shape [odb::dbWire_getShapes $wire] { $shape getTechLayer }] {
    if {[$layer getRoutingLevel] > $top_level} {
      fail "signal net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}

# scan flops
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] flops are not scan flops, such as [[lindex $plain_flops 0] getName]"
}

# clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

# scan inputs and the output port reached from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  set inverted {}
  set queue [list $net 0]
  set steps 0
  while {[llength $queue] && [incr steps] < 4096} {
    set queue [lassign $queue net inversions]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $inversions] }
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet] [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]
        }
      }
    }
  }
  return $found
}

set stitched {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    fail "chain $chain: no scan_in\[$chain\]"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set inversions 0
  set roots {}
  set end ""
  while {1} {
    set loads [scan_loads $net]
    set next [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $next] > 1} { set end "fork after $length flops"; break }
    if {[llength $next] == 0} {
      set names [lmap port $ports { lindex $port 1 }]
      if {"scan_out\[$chain\]" in $names} {
        set end "scan_out\[$chain\]"
        set at_port [lsearch -exact -inline -index 1 $ports "scan_out\[$chain\]"]
        incr inversions [lindex $at_port 2]
      } else {
        set end [expr {[llength $names] ? [join $names ", "] : "nothing after $length flops"}]
      }
      break
    }
    set inst [lindex $next 0 1]
    incr inversions [expr {[lindex $next 0 2] + 1}]
    if {[dict exists $stitched [$inst getName]]} { set end "a loop"; break }
    dict set stitched [$inst getName] $chain
    dict set roots [clock_root [$inst findITerm CLK]] 1
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { set end "an open QN"; break }
  }
  set clocks [lsort [dict keys $roots]]
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain: from scan_in\[$chain\] it ends at $end"
  } elseif {[llength [lsearch -all -inline -not -regexp $clocks {^(core_clk|ctl_clk)$}]]} {
    fail "chain $chain: $length flops clocked by {$clocks}, not by core_clk and ctl_clk alone"
  } else {
    set polarity [expr {$inversions % 2 ? "inverting" : "not inverting"}]
    pass "chain $chain: $length flops on [join $clocks { and }] from scan_in\[$chain\] to scan_out\[$chain\], $polarity"
  }
  lappend lengths $length
}
set unstitched [expr {[llength $flops] - [dict size $stitched]}]
if {$unstitched} { fail "$unstitched scan flops are on no chain" }

# chain balance, since test time follows the longest chain
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set message [format "chain lengths %d to %d, mean %.1f, limit %.1f%% of the mean" $shortest $longest $mean $chain_balance]
if {$mean > 0 && $longest - $mean <= $chain_balance / 100.0 * $mean && $mean - $shortest <= $chain_balance / 100.0 * $mean} {
  pass $message
} else {
  fail $message
}

# spare cells
set judging 1
# A set is named spare_COLUMN_ROW and holds a cell of every kind below, all its
# inputs on the output of its one tie-low cell and its other outputs open.
set spare_kinds {nand ^NAND2 nor ^NOR2 inverter ^INV buffer ^BUF and-or ^(AO|OA)22 flop ^SDFH tie ^TIELO}
if {![dict exists $settings SPARE_SETS]} {
  if {[llength $spares]} {
    fail "[llength $spares] spare cells, but the flow settings plan none"
  } else {
    pass "no spare cells planned"
  }
} else {
  set planned [dict get $settings SPARE_SETS]
  if {[dict exists $settings SPARE_REACH]} {
    set reach [dict get $settings SPARE_REACH]
  } else {
    set reach 0.0
    fail "flow setting SPARE_REACH is missing"
  }

  set sets {}
  set spare_area 0.0
  foreach inst $spares {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![regexp {^(spare_\d+_\d+)_[a-z]+\d*$} [$inst getName] -> name]} {
      set name [$inst getName]
    }
    dict lappend sets $name $inst
  }
  set message "[dict size $sets] spare sets, $planned planned"
  if {[dict size $sets] == $planned} { pass $message } else { fail $message }

  # spares wired by a fix
  set in_use [expr {[info exists ::env(CHECK_SPARES_IN_USE)] ? $::env(CHECK_SPARES_IN_USE) : {}}]
  set used_sets {}
  foreach cell_name $in_use {
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL" || [lsearch -exact $spares $inst] < 0} {
      fail "$cell_name is listed as a spare in use, but the layout has no such spare"
      continue
    }
    regexp {^(spare_\d+_\d+)_} $cell_name -> set_name
    dict set used_sets $set_name 1
    lassign [$inst getLocation] x y
    puts [format "used %s %s at (%.3f, %.3f)" $cell_name [[$inst getMaster] getName] [um $x] [um $y]]
  }
  if {[llength $in_use]} {
    puts "used sets: [join [dict keys $used_sets] {, }], [llength $in_use] cells"
  }

  # completeness, and the tie net of each set with one tie cell
  set ties {}
  set tie_nets {}
  set incomplete {}
  dict for {name insts} $sets {
    set missing {}
    foreach {kind pattern} $spare_kinds {
      set members [lmap inst $insts { expr {[regexp $pattern [[$inst getMaster] getName]] ? $inst : [continue]} }]
      if {$kind eq "tie" && [llength $members] > 1} {
        lappend missing "a single tie cell"
      } elseif {![llength $members]} {
        lappend missing $kind
      } elseif {$kind eq "tie"} {
        set tie [lindex $members 0]
        foreach iterm [$tie getITerms] {
          if {[$iterm isOutputSignal]} { dict set tie_nets $name [$iterm getNet] }
        }
      }
    }
    if {[llength $missing]} {
      lappend incomplete "$name without [join $missing {, }]"
      continue
    }
    if {[dict exists $used_sets $name]} continue
    set box [$tie getBBox]
    lappend ties [expr {[um [$box xMin]] + [um [$box dx]] / 2}] [expr {[um [$box yMin]] + [um [$box dy]] / 2}]
  }
  if {[llength $incomplete]} {
    fail "[llength $incomplete] of [dict size $sets] spare sets are incomplete, such as [lindex $incomplete 0]"
  } else {
    set kinds "[join [lrange [dict keys $spare_kinds] 0 end-1] {, }] and [lindex [dict keys $spare_kinds] end] cells"
    if {[dict size $used_sets]} {
      pass "[dict size $sets] spare sets hold $kinds, and [expr {[dict size $sets] - [dict size $used_sets]}] of them are unused"
    } else {
      pass "[dict size $sets] spare sets complete, each with $kinds"
    }
  }

  # inputs on the own tie net, and no load on any output but the tie's own set
  set untied {}
  set loaded {}
  dict for {name insts} $sets {
    set own_net [expr {[dict exists $tie_nets $name] ? [dict get $tie_nets $name] : ""}]
    foreach inst $insts {
      if {[lsearch -exact $in_use [$inst getName]] >= 0} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
          if {$net eq "NULL" || $net ne $own_net} { lappend untied "[$inst getName]/[[$iterm getMTerm] getName]" }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
          set foreign [llength [$net getBTerms]]
          foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            if {$net ne $own_net || [lsearch -exact $insts [$load getInst]] < 0} { incr foreign }
          }
          if {$foreign} { lappend loaded "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
      }
    }
  }
  set unused [expr {[llength [lmap inst $spares { expr {[lsearch -exact $in_use [$inst getName]] < 0 ? $inst : [continue]} }]] - [dict size $sets]}]
  if {[llength $untied]} {
    fail "[llength $untied] spare inputs are not tied to their set's tie cell, such as [lindex $untied 0]"
  } else {
    pass "every input of the $unused unused spare cells tied to its set's tie cell"
  }
  if {[llength $loaded]} {
    fail "[llength $loaded] spare outputs have a load, such as [lindex $loaded 0]"
  } else {
    pass "no output of an unused spare cell has a load"
  }

  # reach from every flop of the block to the nearest complete set that is left
  set far {}
  set farthest 0.0
  set farthest_name ""
  foreach inst [concat $flops $plain_flops] {
    set box [$inst getBBox]
    set x [expr {[um [$box xMin]] + [um [$box dx]] / 2}]
    set y [expr {[um [$box yMin]] + [um [$box dy]] / 2}]
    set nearest inf
    foreach {tie_x tie_y} $ties {
      set nearest [expr {min($nearest, hypot($x - $tie_x, $y - $tie_y))}]
    }
    if {$nearest > $reach} { lappend far [$inst getName] }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_name [$inst getName]
    }
  }
  if {[llength $far] && [llength $in_use]} {
    foreach name $far {
      puts "beyond $name"
    }
    puts [format "reach: %d flops lie farther than %s um from a complete spare set that is left, %s at %.1f um" \
      [llength $far] $reach $farthest_name $farthest]
  } elseif {[llength $far]} {
    fail [format "%d flops lie farther than %s um from a complete spare set, %s at %.1f um" [llength $far] $reach $farthest_name $farthest]
  } else {
    pass [format "every flop within %s um of a complete spare set, the farthest at %.1f um" $reach $farthest]
  }

  set message [format "spare cells %.1f um2, %.2f%% of %.0f um2 of standard cells, limit 1%%" \
    $spare_area [expr {100.0 * $spare_area / $standard_area}] $standard_area]
  if {$spare_area < 0.01 * $standard_area} { pass $message } else { fail $message }

  # the same cells, sizes and places as in an earlier layout, when given
  if {[info exists ::env(CHECK_SPARES_REFERENCE)]} {
    set reference {}
    set channel [open $::env(CHECK_SPARES_REFERENCE)]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*-\s+(spare_\S+)\s+(\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)} $line -> name master x y orient]} {
        set orient [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90} $orient]
        dict set reference $name [list $master $x $y $orient]
      }
    }
    close $channel
    set changed {}
    foreach inst $spares {
      set location [$inst getLocation]
      set now [list [[$inst getMaster] getName] [lindex $location 0] [lindex $location 1] [$inst getOrient]]
      if {![dict exists $reference [$inst getName]] || [dict get $reference [$inst getName]] ne $now} {
        lappend changed [$inst getName]
      }
    }
    set missing [expr {[dict size $reference] - ([llength $spares] - [llength $changed])}]
    if {[llength $changed] || $missing || ![dict size $reference]} {
      fail "[llength $changed] spare cells differ from [file tail $::env(CHECK_SPARES_REFERENCE)] and $missing are missing, such as [lindex $changed 0]"
    } else {
      pass "[llength $spares] spare cells with the sizes and places of [file tail $::env(CHECK_SPARES_REFERENCE)]"
    }
  }
}

if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: passed"
exit 0
