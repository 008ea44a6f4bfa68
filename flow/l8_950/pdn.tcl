# release 1.4's grid, and a second set of M7 pairs halfway between its pairs
# M8 and M9 are full already, so the drop that the faster clock adds is taken
# up on M7, which then has a pair every 5.4 um.
source $::env(RESPIN_DIR)/pdn.tcl
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 6.4
