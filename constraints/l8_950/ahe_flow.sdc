# scan_en is left free here, so that placement, repair and hold fixing also see
# the shift paths that the two sign-off modes time apart
source /opt/signoff/sdc.tcl
source constraints/l8_950/clocks_func.sdc
source constraints/ports_electrical.sdc
source constraints/traversal.sdc
source constraints/texel.sdc
source constraints/axi.sdc
source constraints/resets_scan_func.sdc
source constraints/derates.sdc
