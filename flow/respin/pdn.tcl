# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump plan
# The bumps are those of release 1.0: a 48 um grid whose first bump is 24 um
# from the die's south-west corner, VDD where the column and row numbers add up
# to an even number. Each bump line keeps a VSS and a VDD strap side by side on
# M8 and M9, the VSS strap below or west of the line, so every bump lands on a
# strap of its own net as before.
set bump_origin 24.0

# M8 and M9 carry only power, so their straps repeat every 6 um instead of every
# 12 um, each 2.0 um wide, the most M8 allows, with the 1.0 um gap that straps
# this wide need.
set strap_width 2.0
set strap_gap 1.0
set pair_pitch 6.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# pdngen counts the offset to the centre of the first strap of a pair, which is
# VSS, and puts the VDD strap one gap further on
set first_strap [expr {$bump_origin - ($strap_gap + $strap_width) / 2}]
proc strap_offset {line core_edge pitch} {
  set offset [expr {($line - $core_edge) - floor(($line - $core_edge) / $pitch) * $pitch}]
  return [format %.3f $offset]
}

# core grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0

add_pdn_stripe -grid core_grid -layer M8 -width $strap_width -spacing $strap_gap -pitch $pair_pitch \
  -offset [strap_offset $first_strap $core_y $pair_pitch]
add_pdn_stripe -grid core_grid -layer M9 -width $strap_width -spacing $strap_gap -pitch $pair_pitch \
  -offset [strap_offset $first_strap $core_x $pair_pitch]

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# the default via arrays break the V6 and V8 cut spacing
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# memory macros, supply pins on M4 under the M5 straps
define_pdn_grid -name macro_grid -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_64x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macro_grid -layers {M4 M5}
