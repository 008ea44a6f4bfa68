source [file dirname [info script]]/check_layout.tcl
read_def $::env(CHECK_DEF)

# slvt share of standard cells
# Tap, fill and decap cells are left out of both counts, and so are the macros.
set limit 35.0
set total 0
set slvt 0
dict set by_threshold L 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  incr total
  regexp {_([A-Z]+)$} [$master getName] -> threshold
  dict incr by_threshold $threshold
}
if {$total == 0} {
  puts "vt share: no standard cells in $::env(CHECK_DEF)"
  exit 1
}

dict for {threshold count} $by_threshold {
  puts [format "%-4s %7d cells %5.1f%%" $threshold $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * ([dict exists $by_threshold SL] ? [dict get $by_threshold SL] : 0) / $total}]
check_result vt_share [expr {$share <= $limit}] [format "%.1f%% SLVT of %d cells" $share $total] "35%"
