# pin sides
# Traversal links on the west edge, texel links on the east edge below the
# staging macros, AXI on the south edge under the control unit, and clocks,
# resets and scan pins in the south-west corner next to the root clock gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

set_io_pin_constraint -region left:* -pin_names [port_names {hit_* vrd_*}]

# the two staging macros are stacked in the north-east corner, so the texel pins
# stay below them with 4 um to spare
set staging [[ord::get_db] findMaster fakeregfile_64x64]
set texel_top [expr {$die_height - 2.0 * [$staging getHeight] / $dbu - 4.0}]
set_io_pin_constraint -region [format "right:0-%.2f" $texel_top] -pin_names [port_names {tex_*}]

# the control unit sits between the microcode banks
source $::env(FLOW_DIR)/columns.tcl
set axi_from [expr {$microcode_west_x + $microcode_halo}]
set axi_to [expr {$microcode_east_x - $microcode_halo}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $axi_from $axi_to] -pin_names [port_names {axi_*}]

set_io_pin_constraint -region bottom:1-20 \
  -pin_names [port_names {core_clk ctl_clk core_rst_n ctl_rst_n scan_en scan_in* scan_out*}]
