# constraints of one mode as the timer resolves them on the routed layout
# Both corners are loaded, so that each port budget counts from the register
# nearest the mean clock arrival at both, and the written file sources nothing.
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env(VIEW_[string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(VIEW_DB)
read_spef -corner slow $::env(VIEW_SPEF)
read_spef -corner fast $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(VIEW_OUT)

# With both corners loaded the writer names the slow library of the port
# driver, which a session of the fast corner does not have. The name is
# dropped, so that each corner takes its own driver.
set channel [open $::env(VIEW_OUT)]
set text [read $channel]
close $channel
set channel [open $::env(VIEW_OUT) w]
puts -nonewline $channel [regsub -all {(set_driving_cell) -library \S+} $text {\1}]
close $channel
