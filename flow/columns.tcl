# column plan of the core, west to east
# The intake and verdict logic take a narrow west column, the lane-pair
# columns share the middle, and the texel port with its staging macros holds
# the east column. The microcode band runs along the south edge under the pairs.
# The positions are in microns from the core box.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

set west_share 0.08
set east_share 0.16
# one column for each lane pair that the netlist holds
set pair_names {}
foreach inst [$block getInsts] {
  if {[regexp {^g_pair\\?\[(\d+)\\?\]} [$inst getName] -> pair]} {
    dict set pair_names $pair 1
  }
}
set pair_count [dict size $pair_names]
set pairs_x [expr {$core_x + $west_share * $core_width}]
set pair_width [expr {(1.0 - $west_share - $east_share) * $core_width / $pair_count}]
# each pair's context stack stands against the east side of its column
set context_gap 1.08
set context_width [expr {double([[[ord::get_db] findMaster fakeregfile_64x64] getWidth]) / $dbu}]
set context_x {}
for {set pair 0} {$pair < $pair_count} {incr pair} {
  lappend context_x [expr {$pairs_x + ($pair + 1) * $pair_width - $context_gap - $context_width}]
}

# The microcode banks stand in the slots west of the context stack of the pair
# just west of the middle and east of the next pair's, clear of both stacks. The sequencer and the control unit share
# the band between the banks, where the microcode write bus reaches both pin
# edges without crossing a macro.
set microcode_halo 2.0
set middle_pair [expr {$pair_count / 2}]
set microcode_west_x [expr {[lindex $context_x [expr {$middle_pair - 1}]] - $microcode_halo}]
set microcode_east_x [expr {[lindex $context_x $middle_pair] + $context_width + $microcode_halo}]
