foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_OBJECTS) w]

proc microns {args} {
  lmap value $args { format %.3f [expr {double($value) / $::dbu}] }
}

proc box_microns {box} {
  microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc center_microns {box} {
  microns [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# outline
puts $out "die [box_microns [$block getDieArea]]"

# placed instances with their master's class
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  puts $out "cell [$inst getName] [$master getName] [$master getType] [box_microns [$inst getBBox]]"
}

# signal ports
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  puts $out "port [$bterm getName] [center_microns [$bterm getBBox]]"
}

# clock tree
# Each clock net is followed from its port through repeaters and gates down to
# the register and macro pins. A repeater is named by what lies below it: gates
# (trunk), registers (leaf) or macros alone (macro tap). A gate is the root gate
# when no gate lies above it, and a trunk gate when another gate lies below it.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc links {net role from} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    puts $::out "link $role $from [center_microns [$iterm getBBox]]"
  }
}

proc walk {net depth} {
  set reached {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set where [center_microns [$iterm getBBox]]
    if {[[$inst getMaster] isBlock]} {
      puts $::out "sink macro [$inst getName] $where"
      lappend reached macro
      continue
    }
    if {![is_gate $inst] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      puts $::out "sink register [$inst getName] $where"
      lappend reached register
      continue
    }

    set output [output_net $inst]
    if {$output eq "NULL"} continue
    if {[is_gate $inst]} {
      set below [walk $output [expr {$depth + 1}]]
      if {$depth == 0} {
        set role root_gate
      } elseif {"gate" in $below} {
        set role trunk_gate
      } else {
        set role bank_gate
      }
      lappend reached gate
    } else {
      set below [walk $output $depth]
      if {"gate" in $below} {
        set role trunk_repeater
      } elseif {"register" in $below} {
        set role leaf_repeater
      } else {
        set role macro_tap
      }
    }
    lappend reached {*}[lsort -unique $below]
    set from [center_microns [$inst getBBox]]
    puts $::out "tree $role [$inst getName] $from"
    links $output $role $from
  }
  lsort -unique $reached
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$bterm getIoType] ne "INPUT"} continue
  set from [center_microns [$bterm getBBox]]
  puts $out "clock [$bterm getName] $from"
  walk $net 0
  links $net port $from
}

close $out
