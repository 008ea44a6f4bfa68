source /opt/signoff/sdc.tcl
source constraints/clocks_shift.sdc

# shift mode holds every scan flop on its scan input and every clock gate open
set_case_analysis 1 [get_ports scan_en]

source constraints/ports_electrical.sdc
source constraints/ports_shift.sdc
source constraints/derates.sdc
