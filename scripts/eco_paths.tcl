source [file dirname [info script]]/check_layout.tcl
read_corner_liberty $::env(PATHS_CORNER)
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
puts "parasitics: [load_parasitics]"
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# worst setup and hold through each output of the spare cells in use
set delay [expr {$::env(PATHS_CORNER) eq "SS" ? "max" : "min"}]
foreach name $::env(PATHS_CELLS) {
  set pins [get_pins -quiet $name/Y]
  if {$pins eq ""} {
    puts "eco paths: no output pin on $name"
    exit 1
  }
  set path [lindex [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    puts "eco paths: no timed path through $name/Y"
    exit 1
  }
  puts [format "eco path %s %s %s: slack %.1f ps from %s to %s" $::env(PATHS_CORNER) $delay $name \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
