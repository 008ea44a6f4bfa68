set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
  fakeram_256x64.lef fakeregfile_64x64.lef} {
  read_lef $lef_dir/$lef
}
read_def $::env(CHECK_DEF)

set unit [expr {[info exists ::env(CHECK_UNIT)] ? $::env(CHECK_UNIT) : "u_texel"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# column edges as flow/columns.tcl derives them
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set pairs_x [expr {$core_x + 0.08 * $core_width}]
set east_x [expr {$core_x + (1.0 - 0.16) * $core_width}]

proc plain {name} {
  string map {\\ {}} $name
}

# first level of the hierarchy, empty for cells that the flow added
proc unit_of {inst} {
  set name [plain [$inst getName]]
  set dot [string first . $name]
  expr {$dot < 0 ? "" : [string range $name 0 [expr {$dot - 1}]]}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc is_west {inst} {
  expr {[lindex [centre $inst] 0] < $::pairs_x}
}

proc is_repeater {inst} {
  expr {[unit_of $inst] eq "" && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]}
}

proc kind {inst} {
  set master [[$inst getMaster] getName]
  expr {[regexp {^ICG} $master] ? "gate" : ([regexp {^(SDF|DFF|DHL|DLL)} $master] ? "register" : "logic")}
}

# register name as written in the RTL, indices folded
proc rtl_group {inst} {
  regsub {\$.*$} [plain [$inst getName]] {} name
  regsub -all {\[\d+\]} $name {[..]} name
  return $name
}

proc family {inst} {
  regsub {x[0-9p]+f?_ASAP7.*$} [[$inst getMaster] getName] {}
}

proc summary {label insts} {
  set xs [lmap inst $insts { lindex [centre $inst] 0 }]
  set ys [lmap inst $insts { lindex [centre $inst] 1 }]
  if {![llength $xs]} { set xs 0; set ys 0 }
  puts [format "  %-9s %5d cells  box (%.1f, %.1f) to (%.1f, %.1f)  mean (%.1f, %.1f)" $label [llength $insts] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# far end of a connection, with its side for cells of the unit
proc end_label {inst} {
  set owner [unit_of $inst]
  if {$owner eq $::unit} {
    return [expr {[is_west $inst] ? "$owner west" : "$owner east"}]
  }
  if {$owner ne ""} { return $owner }
  regsub {(_?[0-9$].*)?$} [plain [$inst getName]] {} name
  return "added [expr {$name eq "" ? "logic" : $name}]"
}

proc port_label {bterm} {
  return "port [regsub {\[\d+\]$} [$bterm getName] {}]"
}

# Repair buffers are looked through, so that a far end is the logic that the
# net serves. The driver's own net comes back with it.
proc sources {net {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list [port_label $bterm] NULL $net] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst] && $depth < 16} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return [sources [$input getNet] [incr depth]] }
      }
    }
    return [list [end_label $inst] $inst $net]
  }
  return {}
}

proc sinks {net {depth 0}} {
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend ends [list [port_label $bterm] NULL] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_repeater $inst] || $depth >= 16} {
      lappend ends [list [end_label $inst] $inst [[$iterm getMTerm] getName]]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend ends {*}[sinks [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $ends
}

# unit cells
set cells {}
set macros {}
foreach inst [$block getInsts] {
  if {[unit_of $inst] ne $unit} continue
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set west [lmap inst $cells { if {[is_west $inst]} { set inst } else continue }]
set east [lmap inst $cells { if {[lindex [centre $inst] 0] >= $east_x} { set inst } else continue }]

puts "unit $unit in $::env(CHECK_DEF)"
puts [format "core x %.1f to %.1f um, lane-pair columns from x %.1f (pairs_x), east column from x %.1f" \
  $core_x [expr {$core_x + $core_width}] $pairs_x $east_x]
puts "unit cells are those named $unit.*; cells that repair added carry other names and are counted at the end"
summary all $cells
summary west $west
summary "east col" $east
foreach macro $macros {
  puts [format "  macro %s at (%.1f, %.1f)" [plain [$macro getName]] {*}[centre $macro]]
}

# west cells by kind
# Logic is named by a register group that it feeds or is fed by directly.
set groups [dict create]
foreach inst $west {
  set group "[kind $inst] [rtl_group $inst]"
  if {[kind $inst] eq "logic"} {
    set group "logic, deeper"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        foreach end [sinks $net] {
          lassign $end label far pin
          if {$far ne "NULL" && [kind $far] eq "register" && $pin eq "D"} { set group "logic into [rtl_group $far]" }
        }
      } elseif {$group eq "logic, deeper"} {
        set far [lindex [sources $net] 1]
        if {$far ni {"" NULL} && [kind $far] eq "register"} { set group "logic out of [rtl_group $far]" }
      }
    }
  }
  dict lappend groups $group $inst
}
set order [lsort -integer -decreasing -index 1 [lmap {group members} $groups { list $group [llength $members] }]]

puts "\nwest cells by kind"
foreach item $order {
  lassign $item group count
  set members [dict get $groups $group]
  if {[string match logic* $group]} {
    set mix [dict create]
    foreach inst $members { dict incr mix [family $inst] }
    puts [format "  %5d  %s: %s" $count $group [lrange [lsort -integer -decreasing -stride 2 -index 1 $mix] 0 11]]
    continue
  }
  set text {}
  set indices [concat {*}[lmap inst $members { regexp -inline {\d+(?=\][^\[]*$)} [plain [$inst getName]] }]]
  foreach index [lsort -integer -unique $indices] {
    if {[regexp {(\d+)$} [lindex $text end] -> last] && $last == $index - 1} {
      lset text end "[lindex [split [lindex $text end] -] 0]-$index"
    } else {
      lappend text $index
    }
  }
  puts [format "  %5d  %s, indices %s" $count $group [lrange $text 0 23]]
}

# what pulls each west group
# A pin counts once for each kind of far end that it reaches: the driver of an
# input and that driver's other loads (beside), the loads of an output, and the
# gate behind a clock pin.
puts "\nfar ends of the west groups' pins, repair buffers looked through (pins, mean far-end x in um)"
foreach item [lrange $order 0 5] {
  set group [lindex $item 0]
  set pins [dict create]
  set places [dict create]
  foreach inst [dict get $groups $group] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set ends {}
      if {[$iterm isOutputSignal]} {
        foreach end [sinks $net] {
          lappend ends [expr {[lindex $end 2] eq "SI" ? "scan out" : "out to"}] {*}[lrange $end 0 1]
        }
      } else {
        lassign [sources $net] label far root
        set how [expr {$pin eq "CLK" ? "clock" : ($pin in {SI SE} ? "scan $pin" : "in from")}]
        lappend ends $how $label $far
        if {$how eq "in from" && $root ne ""} {
          foreach end [sinks $root] {
            if {[lindex $end 1] ne $inst} { lappend ends "in beside" {*}[lrange $end 0 1] }
          }
        }
      }
      foreach {how label far} $ends {
        if {$far ne "NULL"} { dict lappend places [list $how $label] [lindex [centre $far] 0] }
      }
      foreach key [lsort -unique [lmap {how label far} $ends { list $how $label }]] { dict incr pins $key }
    }
  }
  set rows [lmap {key count} $pins {
    set xs [expr {[dict exists $places $key] ? [dict get $places $key] : {}}]
    list {*}$key $count [expr {[llength $xs] ? [format %.1f [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] : "-"}]
  }]
  puts "  $group ([lindex $item 1] cells)"
  foreach row [lrange [lsort -integer -decreasing -index 2 $rows] 0 11] {
    puts [format "    %-10s %-24s %6d  x %s" {*}$row]
  }
  set ties [dict create scan 0 reset 0 sequencer 0]
  foreach row $rows {
    lassign $row how label count
    if {[string match scan* $how] && ![string match "$unit *" $label] && $label ne "port scan_en"} { dict incr ties scan $count }
    if {$label eq "port core_rst_n"} { dict incr ties reset $count }
    if {$label eq "u_sequencer"} { dict incr ties sequencer $count }
  }
  puts "    scan hops to other units [dict get $ties scan], reset pins [dict get $ties reset],\
    pins reaching u_sequencer [dict get $ties sequencer]"
}

# clock gates of the west registers, with their enables
puts "\nclock gates behind the west registers"
set gates [dict create]
foreach inst $west {
  if {[kind $inst] ne "register"} continue
  set gate [lindex [sources [[$inst findITerm CLK] getNet]] 1]
  if {$gate ni {"" NULL}} { dict incr gates [$gate getName] }
}
foreach {name count} [lsort -integer -decreasing -stride 2 -index 1 $gates] {
  set gate [$block findInst $name]
  lassign [sources [[$gate findITerm ENA] getNet]] label far
  set where [expr {$far eq "NULL" ? "" : [format " at x %.1f" [lindex [centre $far] 0]]}]
  puts [format "  %5d  %s at (%.1f, %.1f), enable from %s%s" $count [plain $name] {*}[centre $gate] $label $where]
}

# routed length along the wire paths
proc routed_length {wire} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  set total 0
  while {[$paths getNextPath $path]} {
    set from [$path cget -point]
    while {[$paths getNextShape $shape]} {
      set to [$shape cget -point]
      incr total [expr {abs([$to getX] - [$from getX]) + abs([$to getY] - [$from getY])}]
      set from $to
    }
  }
  expr {double($total) / $::dbu}
}

# wire length and added cells
set nets [dict create]
foreach inst [concat $cells $macros] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
set routed [llength [lmap net [dict values $nets] { if {[$net getWire] ne "NULL"} { set net } else continue }]]
set length [dict create signal 0.0 clock 0.0 west 0.0]
set added [dict create]
foreach net [dict values $nets] {
  if {$routed} {
    set microns [expr {[$net getWire] eq "NULL" ? 0.0 : [routed_length [$net getWire]]}]
  } else {
    set box [$net getTermBBox]
    set microns [expr {double([$box dx] + [$box dy]) / $dbu}]
  }
  set type [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  dict set length $type [expr {[dict get $length $type] + $microns}]
  set west_net 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[unit_of $inst] eq $unit && [is_west $inst]} { set west_net 1 }
    if {[unit_of $inst] eq ""} { dict set added [$inst getName] $inst }
  }
  if {$west_net} { dict set length west [expr {[dict get $length west] + $microns}] }
}
puts "\nwire length of the unit's [dict size $nets] nets,\
  [expr {$routed ? "routed length from the DEF wires" : "half-perimeter since the DEF has no wires"}]"
puts [format "  signal %.0f um, clock %.0f um, nets with a west cell %.0f um" \
  [dict get $length signal] [dict get $length clock] [dict get $length west]]

set classes [dict create]
foreach {name inst} $added {
  regsub {(_?[0-9$].*)?$} [plain $name] {} pattern
  set class "[expr {$pattern eq "" ? "netlist" : $pattern}] [family $inst]"
  set counts [expr {[dict exists $classes $class] ? [dict get $classes $class] : {0 0}}]
  dict set classes $class [list [expr {[lindex $counts 0] + 1}] [expr {[lindex $counts 1] + [is_west $inst]}]]
}
puts "cells of other names on the unit's nets: [dict size $added] (by name and master: all, west of pairs_x)"
foreach {class counts} [lsort -integer -decreasing -stride 2 -index {1 0} $classes] {
  puts [format "  %-24s %5d %5d" $class {*}$counts]
}
