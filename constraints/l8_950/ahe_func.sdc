source /opt/signoff/sdc.tcl
source constraints/l8_950/clocks_func.sdc

# functional mode holds the scan flops and clock gate test enables off
set_case_analysis 0 [get_ports scan_en]

source constraints/ports_electrical.sdc
source constraints/traversal.sdc
source constraints/texel.sdc
source constraints/axi.sdc
source constraints/resets_scan_func.sdc
source constraints/derates.sdc
