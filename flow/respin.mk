# release 1.2: release 1.1's sources laid out anew in a build folder of its own,
# on the die and signal pins of release 1.0
RESPIN_BUILD = build/respin
RESPIN_FLOORPLAN_SCRIPTS = flow/respin/config.mk flow/respin/outline.tcl flow/respin/frozen_outline.tcl \
  flow/respin/frozen_pins.tcl flow/respin/pdn.tcl
RESPIN_PLACE_SCRIPTS = flow/respin/scan_stitch.tcl flow/respin/spares.tcl
RESPIN_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(RESPIN_BUILD) FLOW_CONFIG=flow/respin/config.mk \
  RTL_LIST=$(ECO_RTL_LIST) FLOW_FLOORPLAN_EXTRA='$(RESPIN_FLOORPLAN_SCRIPTS)' FLOW_PLACE_EXTRA='$(RESPIN_PLACE_SCRIPTS)'

# die, core and signal pins of release 1.0, from its routed layout
# The two generated files are committed, so that the flow of release 1.2 runs
# without release 1.0's layout. Sign-off compares the result with that layout.
.PHONY: frozen-outline respin-place respin-groute release-1.2
frozen-outline: $(FINAL)/ahe.def scripts/frozen_outline.py
	python3 -B scripts/frozen_outline.py $< flow/respin/frozen_outline.tcl flow/respin/frozen_pins.tcl

respin-place: eco-src
	$(RESPIN_MAKE) place

respin-groute: eco-src
	$(RESPIN_MAKE) groute

release-1.2: eco-src macro-views
	$(RESPIN_MAKE) gds views

# a power grid drawn anew on release 1.0's routed layout, and sign-off's drop
# analysis of it alone, with the drop by region
GRID_TRIAL ?= build/grid_trial/respin
GRID_PDN ?= flow/respin/pdn.tcl
GRID_TRIAL_OUT = build/signoff/grid_$(notdir $(GRID_TRIAL))

.PHONY: grid-trial
grid-trial: $(FINAL)/ahe.def macro-views
	@mkdir -p $(GRID_TRIAL)/final
	ln -sfn $(CURDIR)/$(SIGNOFF_MACRO_VIEWS) $(GRID_TRIAL)/macro_views
	GRID_START_DB=$(FINAL)/ahe.odb GRID_PDN=$(GRID_PDN) GRID_DEF=$(GRID_TRIAL)/final/ahe.def FLOW_DIR=$(CURDIR)/flow \
	  PLATFORM_DIR=$(PLATFORM_HOME) $(LAYOUT_CMD) -threads 4 flow/grid_trial.tcl > $(GRID_TRIAL)/grid.log 2>&1 \
	  || { tail -10 $(GRID_TRIAL)/grid.log; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --only ir -D flow=$(GRID_TRIAL) -j 4 --out $(GRID_TRIAL_OUT)
	python3 -B scripts/drop_map.py $(GRID_TRIAL_OUT)/ir

# the spare rules of the floorplan check on the routed layout, which shows that
# no repair took a spare cell away
.PHONY: check-spares
check-spares:
	CHECK_SPARES_ONLY=1 CHECK_DEF=$(RESPIN_BUILD)/final/ahe.def CHECK_CONFIG=flow/respin/config.mk \
	  $(LAYOUT_CMD) scripts/check_floorplan.tcl > $(RESPIN_BUILD)/logs/check_spares.log 2>&1 \
	  || { grep -E '^FAIL|check:' $(RESPIN_BUILD)/logs/check_spares.log; exit 1; }
	grep -E '^pass|check:' $(RESPIN_BUILD)/logs/check_spares.log

# continuous integration of release 1.2 through placement: the flow checks,
# the floorplan and spare rules, and the early sign-off
.PHONY: ci-respin
ci-respin: eco-src macro-views
	$(RESPIN_MAKE) ci-flow
	signoff run signoff/ahe_respin.toml --early $(RESPIN_BUILD)/ahe_place.def -j $(SIGNOFF_THREADS) --out build/signoff/early_respin

# the texel port's cells, the nets that pull its west cells and the repair
# buffers on its nets, in any layout
TEXEL_DEF ?= $(RESPIN_BUILD)/final/ahe.def
TEXEL_REPORT ?= build/texel_diag/report.txt

.PHONY: texel-report
texel-report:
	@mkdir -p $(dir $(TEXEL_REPORT))
	CHECK_DEF=$(TEXEL_DEF) openroad -no_splash -exit -threads 4 scripts/texel_placement.tcl > $(TEXEL_REPORT) 2>&1 \
	  || { tail -5 $(TEXEL_REPORT); exit 1; }
	grep -E '^unit|^  (all|west|east col) |^wire|^  signal|^cells of other' $(TEXEL_REPORT)
