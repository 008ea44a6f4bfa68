# functional constraints for the block's own timing views
# The views carry no port driver, since the level that reads them drives the
# ports with its own cells. A driver from one corner's library would otherwise
# go into every corner's model.
source /opt/signoff/sdc.tcl
source constraints/l8_950/clocks_func.sdc

# functional mode holds the scan flops and clock gate test enables off
set_case_analysis 0 [get_ports scan_en]

set_load 10 [all_outputs]
source constraints/traversal.sdc
source constraints/texel.sdc
source constraints/axi.sdc
source constraints/resets_scan_func.sdc
source constraints/derates.sdc
