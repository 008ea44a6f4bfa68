# the hand-off views read back in the open timer, one step a session, with
# what is read printed on lines that begin with VIEWS
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)

proc say {args} {
  puts "VIEWS [join $args]"
}

proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  format %.1f $value
}

# worst path from or to a set of ports: its slack and its launching and
# capturing clocks, "none" where no path is timed
proc port_path {direction ports side} {
  if {$direction eq "in"} {
    set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $side -group_path_count 1]
  }
  if {![llength $paths]} {
    return {none none none}
  }
  set path [lindex $paths 0]
  list [ps [get_property $path slack]] [get_name [get_property $path startpoint_clock]] \
    [get_name [get_property $path endpoint_clock]]
}

# interfaces and the clock that each is timed against
set interfaces {
  traversal core_clk {hit_* vrd_*}
  texel core_clk {tex_*}
  axi ctl_clk {axi_*}
  core_reset core_clk {core_rst_n}
  control_reset ctl_clk {ctl_rst_n}
  scan_core core_clk {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
  scan_control ctl_clk {scan_in[7] scan_out[7]}
}

proc interface_ports {patterns direction} {
  set found {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq $direction} {
        lappend found $port
      }
    }
  }
  return $found
}

proc report_interfaces {label} {
  global interfaces
  foreach {name clock patterns} $interfaces {
    set inputs [interface_ports $patterns input]
    set outputs [interface_ports $patterns output]
    foreach {direction ports} [list in $inputs out $outputs] {
      if {![llength $ports]} continue
      lassign [port_path $direction $ports max] setup launch capture
      say $label $name $direction setup $setup hold [lindex [port_path $direction $ports min] 0] \
        from $launch to $capture
    }
  }
}

# lines of the views' own SDC of one kind, to build other constraints from
proc sdc_lines {file commands} {
  set lines {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[lindex [split [string trim $line]] 0] in $commands} {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}

# abstract
if {$step eq "lef"} {
  read_lef $::env(VIEWS_TECH_LEF)
  read_lef $views/ahe.lef
  set master [[ord::get_db] findMaster ahe]
  if {$master eq "NULL"} {
    say error no macro ahe in the LEF
    exit 1
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  say size [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
    class [$master getType]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        say pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] [[$box getTechLayer] getName] \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
      }
    }
  }
  foreach box [$master getObstructions] {
    say obstruction [[$box getTechLayer] getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
  }
  say done
  exit 0
}

set corner $::env(VIEWS_CORNER)
foreach file $::env(VIEWS_LIB_FILES) {
  read_liberty $file
}
foreach file $::env(VIEWS_LEF_FILES) {
  read_lef $file
}

# netlist, parasitics and the mode's constraints, as sign-off times the block
if {$step eq "timing"} {
  set mode $::env(VIEWS_MODE)
  read_verilog $views/ahe.v
  link_design ahe
  read_spef $views/ahe_$corner.spef
  read_sdc $views/ahe_${mode}_$corner.sdc
  report_parasitic_annotation
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
  say timing $mode $corner setup [ps [worst_slack -max]] hold [ps [worst_slack -min]]
  report_interfaces "port $mode $corner"
  say done
  exit 0
}

# ports against the clock pins, on the netlist or on the block's own Liberty
# Both sessions take the clocks, case analysis, loads and derates of the
# functional SDC, with no input or output budget and no driving cell, as the
# Liberty views were written. The Liberty views hold the block's derates in
# their setup and hold checks but not in their output delays, so the global
# derates apply to both sessions, and the macro derates to the netlist alone.
if {$step eq "ports"} {
  set source $::env(VIEWS_SOURCE)
  set sdc $views/ahe_func_$corner.sdc
  if {$source eq "netlist"} {
    read_verilog $views/ahe.v
    link_design ahe
    read_spef $views/ahe_$corner.spef
  } else {
    read_liberty $views/ahe_$corner.lib
    read_lef $views/ahe.lef
    set wrapper [file join $::env(VIEWS_WORK) ahe_wrapper_$corner.v]
    set names {}
    set declarations {}
    set channel [open $views/ahe.v]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
        lappend names $name
        lappend declarations "  $direction $range $name;"
      } elseif {[regexp {^\s*wire\s} $line]} {
        break
      }
    }
    close $channel
    set channel [open $wrapper w]
    puts $channel "module ahe_top ([join $names {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "  ahe u_ahe ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ahe_top
  }
  foreach line [sdc_lines $sdc {create_clock set_propagated_clock set_case_analysis set_load}] {
    eval $line
  }
  foreach line [sdc_lines $sdc {set_timing_derate}] {
    if {$source eq "netlist" || ![string match *get_lib_cells* $line]} {
      eval $line
    }
  }
  foreach {name clock patterns} $interfaces {
    set inputs [interface_ports $patterns input]
    set outputs [interface_ports $patterns output]
    if {[llength $inputs]} {
      set_input_delay 0 -clock $clock $inputs
    }
    if {[llength $outputs]} {
      set_output_delay 0 -clock $clock $outputs
    }
  }
  report_interfaces "pins $corner $source"
  say done
  exit 0
}

say error unknown step $step
exit 1
