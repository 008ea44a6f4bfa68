# tool commands for the flow
SYNTH_EXE ?= /usr/local/bin/gatesyn
OPENROAD_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= /usr/local/bin/poppy
EQUIV_EXE ?= /usr/local/bin/eqcheck

# synthesis script, called as SCRIPT OUT_DIR FILE_LIST SDC
SYNTH_SCRIPT_FILE = tools/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT_FILE)

# the layout tool runs a Tcl script without its banner and exits
LAYOUT_CMD = $(OPENROAD_EXE) -no_splash -exit

# simulator, four states: $(call SIM_RUN,FILE_LIST,TOP,PLUSARGS)
SIM_RUN = $(SIM_EXE) sim --threads 4 --seed 1 -f $(1) --top $(2) $(3)

# the same on a gate-level netlist, with cell timing off
SIM_NETLIST_RUN = $(SIM_EXE) sim --threads 4 --seed 1 -nospecify -f $(1) --top $(2) $(3)

# clock tree options of the tree builder
# -max_skew bounds the skew between registers, tree and routing reserve
# together, which it would otherwise spend on setup. Leaf clusters of 16 sinks
# within 20 um keep the leaf buffers' delay down: clusters of 24 within 25 um
# put the latest register at 354 ps, over the 350 ps limit.
CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 50 -max_sink_slew 80 \
  -sink_clustering_size 16 -sink_clustering_max_diameter 20

# readiness of a global route for detailed routing, from the router's log
ROUTE_READY_SCRIPT = tools/route_ready.py
ROUTE_READY = python3 -B $(ROUTE_READY_SCRIPT)
