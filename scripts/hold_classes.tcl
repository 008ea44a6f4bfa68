source [file dirname [info script]]/check_layout.tcl
read_corner_liberty $::env(HOLD_CORNER)
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# port budgets count from the mean register arrival, so the constraints are
# read again once the clocks are propagated
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
puts "parasitics: [load_parasitics]"
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# hold buffers of the repair, by the names that the repair gives them
set hold_buffers [lmap inst [$block getInsts] {
  expr {[regexp {^hold[0-9]+$} [$inst getName]] ? $inst : [continue]}
}]
puts "hold buffers: [llength $hold_buffers] of [llength [$block getInsts]] instances"
if {![llength $hold_buffers]} {
  puts "hold classes: no hold buffers found"
  exit 1
}

proc clock_pin_of {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} { return "" }
  lindex [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"] 0
}

proc leaf_net {clock_pin} {
  get_full_name [get_nets -of_objects $clock_pin]
}

# worst hold path ends, read whole before any other timing query, since a path
# end does not outlive the next one
proc path_records {paths} {
  lmap path $paths {
    list [get_property $path startpoint] [get_property $path endpoint] [get_property $path slack] \
      [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]
  }
}

# class of a hold path, with the late clock arrivals at both registers
# Both arrivals carry the same derate, so their difference is the skew.
proc path_class {record} {
  global macro_names
  lassign $record start end slack start_clock end_clock
  set launch_pin [clock_pin_of $start]
  set capture_pin [clock_pin_of $end]
  set launch [expr {$launch_pin eq "" ? "" : [get_property $launch_pin arrival_max_rise]}]
  set capture [expr {$capture_pin eq "" ? "" : [get_property $capture_pin arrival_max_rise]}]
  set end_cell [expr {[get_ports -quiet [get_full_name $end]] eq "" ? [get_cells -of_objects $end] : ""}]

  if {$end_cell eq ""} {
    set class "output port"
  } elseif {$launch_pin eq ""} {
    set class "input port"
  } elseif {[get_property $end_cell ref_name] in $macro_names} {
    set pin [get_property $end lib_pin_name]
    if {[string match *addr* $pin]} {
      set class "macro address"
    } elseif {[regexp {^(wd|w_data|din)} $pin]} {
      set class "macro write data"
    } else {
      set class "macro enable"
    }
  } elseif {[get_property $end lib_pin_name] eq "SI"} {
    if {[leaf_net $launch_pin] eq [leaf_net $capture_pin]} {
      set class "scan, one leaf"
    } else {
      set class "scan, between leaves"
    }
  } elseif {$start_clock ne $end_clock} {
    set class "between ctl_clk and core_clk"
  } elseif {[leaf_net $launch_pin] eq [leaf_net $capture_pin]} {
    set class "functional, one leaf"
  } else {
    set class "functional, between leaves"
  }
  list $class $launch $capture $slack [get_full_name $start] [get_full_name $end]
}

proc median {values} {
  set values [lsort -real [lmap value $values { expr {[string is double -strict $value] ? $value : [continue]} }]]
  if {![llength $values]} { return "n/a" }
  format %.1f [lindex $values [expr {[llength $values] / 2}]]
}

proc report_classes {title rows_by_class buffers_by_class} {
  puts "\n$title"
  puts [format "%-28s %9s %9s %9s %9s %9s %9s" class endpoints buffers launch capture skew slack]
  foreach class [lsort [dict keys $rows_by_class]] {
    set rows [dict get $rows_by_class $class]
    set ends [lsort -unique [lmap row $rows { lindex $row 5 }]]
    set skews [lmap row $rows {
      lassign $row class launch capture
      expr {[string is double -strict $launch] && [string is double -strict $capture] ? $capture - $launch : [continue]}
    }]
    set buffers [expr {[dict exists $buffers_by_class $class] ? [dict get $buffers_by_class $class] : "-"}]
    puts [format "%-28s %9d %9s %9s %9s %9s %9s" $class [llength $ends] $buffers \
      [median [lmap row $rows { lindex $row 1 }]] [median [lmap row $rows { lindex $row 2 }]] \
      [median $skews] [median [lmap row $rows { lindex $row 3 }]]]
  }
  foreach class [lsort [dict keys $rows_by_class]] {
    set row [lindex [lsort -real -index 3 [dict get $rows_by_class $class]] 0]
    puts [format "worst %s: %s to %s, launch %.1f, capture %.1f, slack %.1f ps" $class \
      [lindex $row 4] [lindex $row 5] {*}[lmap value [lrange $row 1 3] { expr {$value eq "" ? 0.0 : $value} }]]
  }
}

# the routed layout: the worst hold path through each hold buffer
set rows_by_class [dict create]
set buffers_by_class [dict create]
foreach inst $hold_buffers {
  set paths [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    dict incr buffers_by_class unconstrained
    continue
  }
  set row [path_class [lindex [path_records $paths] 0]]
  dict lappend rows_by_class [lindex $row 0] $row
  dict incr buffers_by_class [lindex $row 0]
}
report_classes "routed, worst hold path through each hold buffer" $rows_by_class $buffers_by_class
