# wire parasitics for placement estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# the platform leaves the power-only layers without resistance, which stops grid analysis
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

# the clock tree is routed on M5, not at the platform's 51 ohm/um average
set_wire_rc -clock -layer M5

# cells barred from repair
# Some stages of the make flow repair timing without reading the list, so it is
# set here, where every stage passes after loading the design.
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
