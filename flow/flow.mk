FLOW_BUILD ?= build/flow
FLOW_WORK = $(CURDIR)/$(FLOW_BUILD)/orfs
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/ahe/base
FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_THREADS = 8
FLOW_CONFIG ?= flow/config.mk

RTL_LIST ?= rtl/ahe.f
RTL_FILES = $(shell sed -e 's://.*::' -e 's:\#.*::' $(RTL_LIST) 2>/dev/null)
SDC_FILES = $(wildcard constraints/*.sdc) $(FLOW_EXTRA_SDC_FILES)

# constraints of the flow and of the timing views, which a grade replaces
FLOW_CONSTRAINTS ?= constraints/ahe_flow.sdc
SYNTH_CONSTRAINTS ?= $(FLOW_CONSTRAINTS)
VIEW_CONSTRAINTS ?= constraints/ahe_views.sdc
VIEW_MODE_CONSTRAINTS ?= constraints

PLATFORM_HOME = $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR = $(PLATFORM_HOME)/lib/NLDM
SYNTH_LIB_FILES = $(LIBERTY_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
                  $(LIBERTY_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                  $(LIBERTY_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
                  $(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
                  $(LIBERTY_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                  $(LIBERTY_DIR)/fakeram_256x64.lib \
                  $(LIBERTY_DIR)/fakeregfile_64x64.lib
export SYNTH_LIB_FILES

# libraries of the layout corners, for checks outside the make flow
corner_libs = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))) \
  $(LIBERTY_DIR)/fakeram_256x64.lib $(LIBERTY_DIR)/fakeregfile_64x64.lib
CI_SLOW_LIB_FILES = $(call corner_libs,SS)
CI_FAST_LIB_FILES = $(call corner_libs,FF)

# cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the
# scan swap and the RTL. The weak xp cells are kept out, except the HB delay
# cells, which give hold repair two to three times a BUFx2's delay in one cell.
# The platform sets this list itself, so it must be passed on the command line.
DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* \
  X*xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN*

# The stock flow's goals read each other's results without saying so, so they
# run one at a time even under make -j.
FLOW_MAKE = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' CTS_ARGS='$(CTS_ARGS)'

FLOORPLAN_SCRIPTS = flow/config.mk flow/columns.tcl flow/outline.tcl flow/pins.tcl flow/scan_cells.tcl flow/scan_swap.tcl \
  flow/macros.tcl flow/regions.tcl flow/tapcell.tcl flow/pdn.tcl flow/load_setup.tcl $(FLOW_FLOORPLAN_EXTRA)
PLACE_SCRIPTS = flow/scan_stitch.tcl flow/place_repair.tcl $(FLOW_PLACE_EXTRA)
CTS_SCRIPTS = flow/cts_pre.tcl flow/cts_post.tcl flow/scan_order.tcl $(FLOW_CTS_EXTRA)
GROUTE_SCRIPTS =
ROUTE_SCRIPTS = $(ROUTE_READY_SCRIPT)
ECO_SCRIPTS = flow/eco.tcl flow/extract.tcl $(ECO_REPAIR_TCL)

# content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content and never on a new date alone. The hash goes to a file
# of the shell's own, so that two makes that check one stamp at once do not
# take each other's file.
define content_stamp
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; { sha256sum $(2) ; echo '$(3)' ; } | sha256sum > $$new; \
	  if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "$(1): inputs changed"; fi
endef

.PHONY: synth floorplan place cts groute route eco final gds views views-check views-check-bad ci-flow check-floorplan check-floorplan-bad check-floorplan-unbalanced check-floorplan-clustered flow-clean FORCE
FORCE:

# synthesis
$(FLOW_BUILD)/synth.stamp: FORCE
	$(call content_stamp,$@,$(RTL_LIST) $(RTL_FILES) $(SYNTH_SCRIPT_FILE) $(SDC_FILES),$(SYNTH_LIB_FILES) $(SYNTH_EXE) $(SYNTH_CONSTRAINTS))

$(FLOW_BUILD)/synth/ahe.v: $(FLOW_BUILD)/synth.stamp
	@mkdir -p $(FLOW_LOGS)
	$(SYNTH_CMD) $(FLOW_BUILD)/synth $(RTL_LIST) $(SYNTH_CONSTRAINTS) > $(FLOW_LOGS)/synth.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/synth.log; exit 1; }
	@$(call SYNTH_SDC_READ,$(FLOW_LOGS)/synth.log) || { echo "synthesis did not take every constraint"; rm $@; exit 1; }
	grep -E '^=== |cells$$' $(FLOW_BUILD)/synth/synth_cells.rpt | paste - - | awk '$$4 ~ /^[0-9]+$$/ { print "cells", $$2, $$4 }'

synth: $(FLOW_BUILD)/synth/ahe.v

# floorplan, macros, taps, power grid and scan swap
$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/synth/ahe.v FORCE
	$(call content_stamp,$@,$(FLOW_BUILD)/synth/ahe.v $(FLOORPLAN_SCRIPTS) $(SDC_FILES) tools/tools.mk,$(DONT_USE_CELLS) $(FLOW_THREADS) $(FLOW_MAKE))

$(FLOW_BUILD)/ahe_floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	@mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	cp $(FLOW_BUILD)/synth/ahe.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_CONSTRAINTS) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan > $(FLOW_LOGS)/floorplan.log 2>&1 \
	  || { tail -30 $(FLOW_LOGS)/floorplan.log; exit 1; }
	cp $(FLOW_RESULTS)/2_floorplan.odb $@
	FLOW_DB=$@ FLOW_DEF=$(@:.odb=.def) $(LAYOUT_CMD) flow/write_def.tcl > $(FLOW_LOGS)/floorplan_def.log 2>&1

floorplan: $(FLOW_BUILD)/ahe_floorplan.odb

# global placement, scan stitching and legal placement
# Timing is first repaired once the tree exists. A hold repair here, under ideal
# clocks, placed about 1,000 buffers that the built tree did not need.
$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/floorplan.stamp FORCE
	$(call content_stamp,$@,$(FLOW_BUILD)/floorplan.stamp $(PLACE_SCRIPTS),)

$(FLOW_BUILD)/ahe_place.odb: $(FLOW_BUILD)/place.stamp $(FLOW_BUILD)/ahe_floorplan.odb
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_MAKE) do-place > $(FLOW_LOGS)/place.log 2>&1 \
	  || { tail -30 $(FLOW_LOGS)/place.log; exit 1; }
	cp $(FLOW_RESULTS)/3_5_place_dp.odb $(FLOW_RESULTS)/3_place.odb
	cp $(FLOW_RESULTS)/3_place.odb $@
	cp $(FLOW_RESULTS)/3_place.sdc $(@:.odb=.sdc)
	FLOW_DB=$@ FLOW_DEF=$(@:.odb=.def) $(LAYOUT_CMD) flow/write_def.tcl > $(FLOW_LOGS)/place_def.log 2>&1

place: $(FLOW_BUILD)/ahe_place.odb

# clock tree, then timing repair against the built tree
$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/place.stamp FORCE
	$(call content_stamp,$@,$(FLOW_BUILD)/place.stamp $(CTS_SCRIPTS),$(CTS_ARGS))

$(FLOW_BUILD)/ahe_cts.odb: $(FLOW_BUILD)/cts.stamp $(FLOW_BUILD)/ahe_place.odb
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_MAKE) do-cts > $(FLOW_LOGS)/cts.log 2>&1 \
	  || { tail -30 $(FLOW_LOGS)/cts.log; exit 1; }
	cp $(FLOW_RESULTS)/4_cts.odb $@
	cp $(FLOW_RESULTS)/4_cts.sdc $(@:.odb=.sdc)
	FLOW_DB=$@ FLOW_DEF=$(@:.odb=.def) $(LAYOUT_CMD) flow/write_def.tcl > $(FLOW_LOGS)/cts_def.log 2>&1

cts: $(FLOW_BUILD)/ahe_cts.odb

# global route with repair on its parasitics
$(FLOW_BUILD)/groute.stamp: $(FLOW_BUILD)/cts.stamp FORCE
	$(call content_stamp,$@,$(FLOW_BUILD)/cts.stamp $(GROUTE_SCRIPTS),)

$(FLOW_BUILD)/ahe_groute.odb: $(FLOW_BUILD)/groute.stamp $(FLOW_BUILD)/ahe_cts.odb
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_MAKE) do-5_1_grt > $(FLOW_LOGS)/groute.log 2>&1 \
	  || { grep -E 'GRT-|ERROR' $(FLOW_LOGS)/groute.log | tail -20; exit 1; }
	cp $(FLOW_RESULTS)/5_1_grt.odb $@
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(@:.odb=.sdc)
	FLOW_DB=$@ FLOW_DEF=$(@:.odb=.def) $(LAYOUT_CMD) flow/write_def.tcl > $(FLOW_LOGS)/groute_def.log 2>&1

groute: $(FLOW_BUILD)/ahe_groute.odb

# detailed route, antenna repair and filler cells
# Detailed routing starts only from a global route without overflow whose
# setup slack is within ROUTE_SLACK_LIMIT_PS of met.
ROUTE_SLACK_LIMIT_PS = -20
$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/groute.stamp FORCE
	$(call content_stamp,$@,$(FLOW_BUILD)/groute.stamp $(ROUTE_SCRIPTS),$(ROUTE_SLACK_LIMIT_PS))

$(FLOW_BUILD)/ahe_route.odb: $(FLOW_BUILD)/route.stamp $(FLOW_BUILD)/ahe_groute.odb
	@mkdir -p $(FLOW_LOGS)
	$(ROUTE_READY) $(FLOW_LOGS)/groute.log $(FLOW_WORK)/logs/asap7/ahe/base/5_1_grt.json $(ROUTE_SLACK_LIMIT_PS)
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(FLOW_LOGS)/route.log 2>&1 \
	  || { grep -E 'DRT-|ERROR' $(FLOW_LOGS)/route.log | tail -20; exit 1; }
	cp $(FLOW_RESULTS)/5_route.odb $@
	cp $(FLOW_RESULTS)/5_route.sdc $(@:.odb=.sdc)
	FLOW_DB=$@ FLOW_DEF=$(@:.odb=.def) $(LAYOUT_CMD) flow/write_def.tcl > $(FLOW_LOGS)/route_def.log 2>&1

route: $(FLOW_BUILD)/ahe_route.odb

# engineering changes on the routed database
FILL_CELLS = $(foreach vt,L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
ECO_HOLD_MARGIN ?= 0
ECO_REPAIR_TCL ?=
$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/route.stamp FORCE
	$(call content_stamp,$@,$(FLOW_BUILD)/route.stamp $(ECO_SCRIPTS),$(ECO_HOLD_MARGIN))

# The ECO judges the routed layout on the open extractor's parasitics, since
# the router's own extraction read the clock trees about half again as slow as
# sign-off does.
EXTRACT_CMD = openroad -no_splash -exit -threads $(FLOW_THREADS)

$(FLOW_BUILD)/ahe_eco.odb: $(FLOW_BUILD)/eco.stamp $(FLOW_BUILD)/ahe_route.odb
	@mkdir -p $(FLOW_LOGS)
	FLOW_DEF=$(FLOW_BUILD)/ahe_route.def FLOW_SPEF=$(FLOW_BUILD)/ahe_route.spef PLATFORM_DIR=$(PLATFORM_HOME) \
	  $(EXTRACT_CMD) flow/extract.tcl > $(FLOW_LOGS)/extract_route.log 2>&1 || { tail -5 $(FLOW_LOGS)/extract_route.log; exit 1; }
	FLOW_SPEF=$(FLOW_BUILD)/ahe_route.spef FLOW_DB=$(FLOW_BUILD)/ahe_route.odb FLOW_SDC=$(FLOW_BUILD)/ahe_route.sdc FLOW_OUT=$@ FLOW_DIR=$(CURDIR)/flow \
	  PLATFORM_DIR=$(PLATFORM_HOME) SLOW_LIB_FILES='$(CI_SLOW_LIB_FILES)' FAST_LIB_FILES='$(CI_FAST_LIB_FILES)' \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' FILL_CELLS='$(FILL_CELLS)' ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(if $(ECO_REPAIR_TCL),ECO_REPAIR_TCL=$(CURDIR)/$(ECO_REPAIR_TCL)) \
	  $(LAYOUT_CMD) -threads $(FLOW_THREADS) flow/eco.tcl > $(FLOW_LOGS)/eco.log 2>&1 \
	  || { grep -E 'ERROR|^eco' $(FLOW_LOGS)/eco.log | tail -20; exit 1; }
	grep '^eco' $(FLOW_LOGS)/eco.log
	FLOW_DB=$@ FLOW_DEF=$(@:.odb=.def) $(LAYOUT_CMD) flow/write_def.tcl > $(FLOW_LOGS)/eco_def.log 2>&1

eco: $(FLOW_BUILD)/ahe_eco.odb

# final report, layout views and the merged GDS
# The make flow finishes from its routed database, which the ECO replaces.
FINAL = $(FLOW_BUILD)/final
$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/eco.stamp FORCE
	$(call content_stamp,$@,$(FLOW_BUILD)/eco.stamp,)

$(FINAL)/ahe.def: $(FLOW_BUILD)/final.stamp $(FLOW_BUILD)/ahe_eco.odb
	@mkdir -p $(FLOW_LOGS) $(FINAL)
	cp $(FLOW_BUILD)/ahe_eco.odb $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) do-finish > $(FLOW_LOGS)/final.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/final.log; exit 1; }
	$(FLOW_MAKE) do-gds > $(FLOW_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/gds.log; exit 1; }
	cp $(FLOW_RESULTS)/6_final.odb $(FINAL)/ahe.odb
	cp $(FLOW_RESULTS)/6_final.v $(FINAL)/ahe.v
	cp $(FLOW_RESULTS)/6_final.sdc $(FINAL)/ahe.sdc
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL)/ahe.gds
	cp $(FLOW_RESULTS)/6_final.def $@

# a recipe of its own makes make read the GDS's new date, so the views take it
$(FINAL)/ahe.gds: $(FINAL)/ahe.def
	@test -f $@

final: $(FINAL)/ahe.def

gds: $(FINAL)/ahe.gds

# macro views for sign-off
# The kit's macro views carry a placeholder clock-pin energy. Sign-off adds the
# specified macro power instead, so it reads copies without internal power.
SIGNOFF_MACRO_VIEWS = $(FLOW_BUILD)/macro_views
SIGNOFF_MACRO_FILES = $(SIGNOFF_MACRO_VIEWS)/fakeram_256x64.lib $(SIGNOFF_MACRO_VIEWS)/fakeregfile_64x64.lib

$(SIGNOFF_MACRO_VIEWS)/%.lib: $(LIBERTY_DIR)/%.lib scripts/macro_power_view.py
	@mkdir -p $(dir $@)
	python3 -B scripts/macro_power_view.py $< $@

.PHONY: macro-views
macro-views: $(SIGNOFF_MACRO_FILES)

gds final: macro-views

# hand-off views: abstract, netlist, and per corner the timing model and the
# parasitics, and the resolved constraints of each mode, each corner in a
# session of its own
VIEW_BUILD ?= $(FLOW_BUILD)
VIEW_FINAL ?= $(FINAL)
VIEWS = $(VIEW_BUILD)/views
VIEW_LOGS = $(VIEW_BUILD)/logs
VIEW_THREADS = 4
VIEW_LAYOUT = $(LAYOUT_CMD) -threads $(VIEW_THREADS)
VIEW_OPEN = openroad -no_splash -exit -threads $(VIEW_THREADS)
VIEW_ENV = VIEW_DB=$(VIEW_FINAL)/ahe.odb PLATFORM_DIR=$(PLATFORM_HOME)
VIEW_FILES = $(VIEWS)/ahe.gds $(VIEWS)/ahe.lef $(VIEWS)/ahe.v \
  $(foreach corner,slow fast,$(VIEWS)/ahe_$(corner).lib $(VIEWS)/ahe_$(corner).spef) \
  $(foreach mode,func shift,$(foreach corner,slow fast,$(VIEWS)/ahe_$(mode)_$(corner).sdc))

# The kit's clock gates make the clock arc depend on the enables, and the timer
# then passes no edge through a gate whose test enable is held at 1, which
# leaves shift mode without the registers behind the gates. The views are made
# and read with copies of the sequential libraries that drop that condition.
VIEW_GATE_LIBERTY = $(VIEW_BUILD)/gate_liberty
view_libs = $(foreach file,$(call corner_libs,$(1)),$(if $(findstring _SEQ_,$(file)),$(VIEW_GATE_LIBERTY)/$(notdir $(file)),$(file)))
VIEW_SLOW_LIB_FILES = $(call view_libs,SS)
VIEW_FAST_LIB_FILES = $(call view_libs,FF)

$(VIEW_GATE_LIBERTY)/%.lib: $(LIBERTY_DIR)/%.lib
	@mkdir -p $(dir $@)
	sed '/timing_type : combinational_/{n;/^ *when : "(ENA) + (!ENA \* SE)";$$/d}' $< > $@
	@! cmp -s $< $@

# ASAP7 has one set of extraction rules, so both corners take the same
# parasitics, as in sign-off
$(VIEWS)/ahe_slow.spef: $(VIEW_FINAL)/ahe.def flow/view_parasitics.tcl
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	VIEW_DEF=$< VIEW_SPEF=$@ PLATFORM_DIR=$(PLATFORM_HOME) $(VIEW_OPEN) flow/view_parasitics.tcl > $(VIEW_LOGS)/view_parasitics.log 2>&1 \
	  || { tail -10 $(VIEW_LOGS)/view_parasitics.log; exit 1; }

$(VIEWS)/ahe_fast.spef: $(VIEWS)/ahe_slow.spef
	cp $< $@

$(VIEWS)/ahe.lef $(VIEWS)/ahe.v &: $(VIEW_FINAL)/ahe.def flow/view_shared.tcl
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	$(VIEW_ENV) VIEW_DIR=$(VIEWS) VIEW_LIB_FILES='$(CI_SLOW_LIB_FILES)' $(VIEW_LAYOUT) flow/view_shared.tcl > $(VIEW_LOGS)/view_shared.log 2>&1 \
	  || { tail -10 $(VIEW_LOGS)/view_shared.log; exit 1; }

# timing views from the constraints without port drivers, since a driver on the
# clock pins would be counted into every arc
$(VIEWS)/ahe_slow.lib: $(VIEWS)/ahe_slow.spef flow/view_corner.tcl $(SDC_FILES) $(VIEW_SLOW_LIB_FILES)
	$(VIEW_ENV) VIEW_LIB_FILES='$(VIEW_SLOW_LIB_FILES)' VIEW_CORNER=slow VIEW_SDC=$(VIEW_CONSTRAINTS) VIEW_SPEF=$< VIEW_OUT=$@ \
	  $(VIEW_LAYOUT) flow/view_corner.tcl > $(VIEW_LOGS)/view_slow.log 2>&1 || { tail -10 $(VIEW_LOGS)/view_slow.log; exit 1; }

$(VIEWS)/ahe_fast.lib: $(VIEWS)/ahe_fast.spef flow/view_corner.tcl $(SDC_FILES) $(VIEW_FAST_LIB_FILES)
	$(VIEW_ENV) VIEW_LIB_FILES='$(VIEW_FAST_LIB_FILES)' VIEW_CORNER=fast VIEW_SDC=$(VIEW_CONSTRAINTS) VIEW_SPEF=$< VIEW_OUT=$@ \
	  $(VIEW_LAYOUT) flow/view_corner.tcl > $(VIEW_LOGS)/view_fast.log 2>&1 || { tail -10 $(VIEW_LOGS)/view_fast.log; exit 1; }

# constraints of one mode at one corner, in the open timer, which sign-off
# uses; with both corners in one session the port budgets' reference register
# is picked from the two corners' arrivals together, not at each corner alone
define view_mode_rule
$$(VIEWS)/ahe_%_$(1).sdc: $$(VIEW_MODE_CONSTRAINTS)/ahe_%.sdc $$(VIEWS)/ahe_$(1).spef flow/view_mode.tcl $$(SDC_FILES) $$(VIEW_$(2)_LIB_FILES)
	VIEW_DEF=$$(VIEW_FINAL)/ahe.def PLATFORM_DIR=$$(PLATFORM_HOME) VIEW_LIB_FILES='$$(VIEW_$(2)_LIB_FILES)' VIEW_SDC=$$< \
	  VIEW_SPEF=$$(VIEWS)/ahe_$(1).spef VIEW_OUT=$$@ $$(VIEW_OPEN) flow/view_mode.tcl > $$(VIEW_LOGS)/view_$$*_$(1).log 2>&1 \
	  || { tail -10 $$(VIEW_LOGS)/view_$$*_$(1).log; exit 1; }
	@! grep -n '^ *source\b' $$@ || { echo "$$@ still sources a file"; exit 1; }
endef
$(eval $(call view_mode_rule,slow,SLOW))
$(eval $(call view_mode_rule,fast,FAST))

$(VIEWS)/ahe.gds: $(VIEW_FINAL)/ahe.gds
	@mkdir -p $(VIEWS)
	cp $< $@

views: $(VIEW_FILES)

# the views read back as a new user would, from a shell with an empty home and
# nothing set but the path, and held to the floorplan, to sign-off's slack of
# the same layout and, at the pins, to the netlist
VIEWS_UNDER_CHECK ?= $(VIEWS)
VIEWS_SIGNOFF ?= build/signoff/views_timing/report.json
VIEWS_CHECK_WORK = $(VIEW_BUILD)/views_check

views-check: $(VIEW_SLOW_LIB_FILES) $(VIEW_FAST_LIB_FILES)
	@rm -rf $(VIEWS_CHECK_WORK) && mkdir -p $(VIEWS_CHECK_WORK)
	env -i HOME=$$(mktemp -d) PATH=/usr/local/bin:/usr/bin:/bin $(if $(VIEWS_REFERENCE_LEF),VIEWS_REFERENCE_LEF=$(abspath $(VIEWS_REFERENCE_LEF))) \
	  python3 -B -u scripts/check_views.py \
	  $(VIEWS_UNDER_CHECK) $(VIEWS_CHECK_WORK) $(PLATFORM_HOME) $(VIEW_FINAL)/ahe.def $(VIEWS_SIGNOFF) \
	  '$(VIEW_SLOW_LIB_FILES)' '$(VIEW_FAST_LIB_FILES)'

# the same check on views with the kit's cell library in place of the GDS, a
# constraint file that still sources the sign-off helper, and hit_valid moved
# to the east edge of the LEF, each of which it must reject, and with an
# earlier abstract to hold the pins to, hit_valid moved 1 um along its edge
VIEWS_BAD = $(VIEW_BUILD)/views_bad
VIEWS_REFERENCE_LEF ?=
VIEWS_BAD_CASES = gds sdc lef $(if $(VIEWS_REFERENCE_LEF),moved)

views-check-bad:
	@rm -rf $(VIEWS_BAD)
	@for case in $(VIEWS_BAD_CASES); do mkdir -p $(VIEWS_BAD)/$$case; \
	  for view in $(notdir $(VIEW_FILES)); do ln -s $(abspath $(VIEWS))/$$view $(VIEWS_BAD)/$$case/$$view; done; done
	@rm $(VIEWS_BAD)/gds/ahe.gds $(VIEWS_BAD)/sdc/ahe_func_slow.sdc $(VIEWS_BAD)/lef/ahe.lef
	ln -s $(PLATFORM_HOME)/gds/asap7sc7p5t_28_R_220121a.gds $(VIEWS_BAD)/gds/ahe.gds
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(VIEWS)/ahe_func_slow.sdc; } > $(VIEWS_BAD)/sdc/ahe_func_slow.sdc
	awk '/^ *SIZE/ { width = $$2 } /^ *PIN hit_valid$$/ { moving = 1 } moving && /^ *RECT/ { west = $$2; $$2 = width - $$4; $$4 = width - west; moving = 0 } { print }' \
	  $(VIEWS)/ahe.lef > $(VIEWS_BAD)/lef/ahe.lef
	@! cmp -s $(VIEWS)/ahe.lef $(VIEWS_BAD)/lef/ahe.lef
	$(if $(VIEWS_REFERENCE_LEF),rm $(VIEWS_BAD)/moved/ahe.lef && awk '/^ *PIN hit_valid$$/ { moving = 1 } moving && /^ *RECT/ { $$3 += 1.0; $$5 += 1.0; moving = 0 } { print }' \
	  $(VIEWS)/ahe.lef > $(VIEWS_BAD)/moved/ahe.lef && ! cmp -s $(VIEWS)/ahe.lef $(VIEWS_BAD)/moved/ahe.lef)
	@for case in $(VIEWS_BAD_CASES); do \
	  if $(MAKE) --no-print-directory views-check VIEWS_UNDER_CHECK=$(VIEWS_BAD)/$$case VIEWS_CHECK_WORK=$(VIEWS_BAD)/$$case.work \
	    > $(VIEWS_BAD)/$$case.log 2>&1; then cat $(VIEWS_BAD)/$$case.log; echo "views check passed the bad $$case view"; exit 1; fi; \
	  grep '^CHECK .* FAIL' $(VIEWS_BAD)/$$case.log || { cat $(VIEWS_BAD)/$$case.log; echo "views check: no FAIL line for the bad $$case view"; exit 1; }; \
	done
	@echo "views check rejected every bad view, as it must"

flow-clean:
	rm -rf $(FLOW_BUILD)

# continuous integration through placement
ci-flow: $(FLOW_BUILD)/ahe_place.odb
	FLOW_DB=$(FLOW_BUILD)/ahe_place.odb FLOW_SDC=$(FLOW_CONSTRAINTS) FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_HOME) \
	  SLOW_LIB_FILES='$(CI_SLOW_LIB_FILES)' FAST_LIB_FILES='$(CI_FAST_LIB_FILES)' \
	  $(LAYOUT_CMD) flow/ci_checks.tcl > $(FLOW_LOGS)/ci_checks.log 2>&1 \
	  || { grep -E '^FAIL|checks:' $(FLOW_LOGS)/ci_checks.log; exit 1; }
	grep -E '^tns|^wns|^worst|^cells|checks:' $(FLOW_LOGS)/ci_checks.log
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad check-floorplan-unbalanced check-floorplan-clustered

# floorplan and scan targets on the placed layout
check-floorplan: $(FLOW_BUILD)/ahe_place.odb
	CHECK_DEF=$(FLOW_BUILD)/ahe_place.def CHECK_CONFIG=$(FLOW_CONFIG) \
	  $(LAYOUT_CMD) scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.log 2>&1 \
	  || { grep -E '^FAIL|check:' $(FLOW_LOGS)/check_floorplan.log; exit 1; }
	grep -E '^pass|check:' $(FLOW_LOGS)/check_floorplan.log

# the same check on a small broken layout, which it must reject
check-floorplan-bad:
	@mkdir -p $(FLOW_LOGS)
	@if CHECK_DEF=tests/cases/floorplan_bad/ahe_bad.def CHECK_CONFIG=tests/cases/floorplan_bad/config.mk \
	  $(LAYOUT_CMD) scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "floorplan check passed a broken layout"; exit 1; fi
	grep -E '^FAIL|check:' $(FLOW_LOGS)/check_floorplan_bad.log
	@echo "floorplan check rejected the broken layout, as it must"

# the same check on eight sound chains of unequal length, which it must reject
# for their balance alone
check-floorplan-unbalanced:
	@mkdir -p $(FLOW_LOGS)
	@if CHECK_DEF=tests/cases/scan_unbalanced/ahe_unbalanced.def CHECK_CONFIG=flow/config.mk \
	  $(LAYOUT_CMD) scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_unbalanced.log 2>&1; then \
	  echo "floorplan check passed unbalanced chains"; exit 1; fi
	grep -E '^FAIL chain lengths' $(FLOW_LOGS)/check_floorplan_unbalanced.log
	@echo "floorplan check rejected the unbalanced chains, as it must"

# the same check on two complete spare sets in one corner, far from most flops,
# which it must reject for their spread
check-floorplan-clustered:
	@mkdir -p $(FLOW_LOGS)
	@if CHECK_DEF=tests/cases/spares_clustered/ahe_clustered.def CHECK_CONFIG=tests/cases/spares_clustered/config.mk \
	  $(LAYOUT_CMD) scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_clustered.log 2>&1; then \
	  echo "floorplan check passed clustered spare sets"; exit 1; fi
	grep -E '^FAIL [0-9]+ flops lie farther than .* from a complete spare set' $(FLOW_LOGS)/check_floorplan_clustered.log
	@echo "floorplan check rejected the clustered spare sets, as it must"
