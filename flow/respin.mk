# release 1.2: release 1.1's sources laid out anew in a build folder of its own,
# on the die and signal pins of release 1.0
RESPIN_BUILD = build/respin
RESPIN_FLOORPLAN_SCRIPTS = flow/respin/config.mk flow/respin/outline.tcl flow/respin/frozen_outline.tcl \
  flow/respin/frozen_pins.tcl flow/respin/pdn.tcl
RESPIN_PLACE_SCRIPTS = flow/respin/scan_stitch.tcl flow/respin/spares.tcl flow/respin/place_post.tcl
RESPIN_CTS_SCRIPTS = flow/respin/cts_post.tcl

# The routed layout's control tree is trimmed to the core tree's latency before
# the last hold repair, which moves the hops between the two trees by up to
# 30 ps. That repair keeps the tree step's margin, so that sign-off reads the
# +10 ps of hold that the goals ask.
RESPIN_ECO_HOLD_MARGIN = 15
RESPIN_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(RESPIN_BUILD) FLOW_CONFIG=flow/respin/config.mk \
  RTL_LIST=$(ECO_RTL_LIST) FLOW_FLOORPLAN_EXTRA='$(RESPIN_FLOORPLAN_SCRIPTS)' FLOW_PLACE_EXTRA='$(RESPIN_PLACE_SCRIPTS)' \
  FLOW_CTS_EXTRA='$(RESPIN_CTS_SCRIPTS)' ECO_HOLD_MARGIN=$(RESPIN_ECO_HOLD_MARGIN)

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

# the spare rules of the floorplan check on the routed layout, with every spare
# cell held to its size and place after detailed placement, which shows that no
# later step moved, resized or removed one, and the same on a copy with one
# spare gate resized, which it must reject
SPARES_CHECK = CHECK_SPARES_ONLY=1 CHECK_SPARES_REFERENCE=$(RESPIN_BUILD)/ahe_place.def CHECK_CONFIG=flow/respin/config.mk \
  $(LAYOUT_CMD) scripts/check_floorplan.tcl

.PHONY: check-spares
check-spares:
	CHECK_DEF=$(RESPIN_BUILD)/final/ahe.def $(SPARES_CHECK) > $(RESPIN_BUILD)/logs/check_spares.log 2>&1 \
	  || { grep -E '^FAIL|check:' $(RESPIN_BUILD)/logs/check_spares.log; exit 1; }
	grep -E '^pass|check:' $(RESPIN_BUILD)/logs/check_spares.log
	sed -E 's/^( *- spare_0_0_nand0 )NAND2x1_/\1NAND2x2_/' $(RESPIN_BUILD)/final/ahe.def > $(RESPIN_BUILD)/spares_resized.def
	@! cmp -s $(RESPIN_BUILD)/final/ahe.def $(RESPIN_BUILD)/spares_resized.def
	@if CHECK_DEF=$(RESPIN_BUILD)/spares_resized.def $(SPARES_CHECK) > $(RESPIN_BUILD)/logs/check_spares_resized.log 2>&1; then \
	  echo "spare check passed a resized spare gate"; exit 1; fi
	grep -E '^FAIL .*differ' $(RESPIN_BUILD)/logs/check_spares_resized.log
	@echo "spare check rejected the resized spare gate, as it must"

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

# the whole sign-off of release 1.2, then the proof of its routed netlist
# against the patched RTL, the own checks and their self-test, the spare rules,
# the views read back and held to release 1.0's abstract, and the power runs
RESPIN_FINAL = $(RESPIN_BUILD)/final
RESPIN_SIGNOFF_CONFIG = signoff/ahe_respin.toml
RESPIN_SIGNOFF_OUT = build/signoff/respin
RESPIN_CHECKS = CHECK_BUILD=$(RESPIN_BUILD)/checks CHECK_FLOORPLAN_DEF=$(RESPIN_BUILD)/ahe_floorplan.def \
  CHECK_PLACED_DEF=$(RESPIN_FINAL)/ahe.def CHECK_CTS_DEF=$(RESPIN_FINAL)/ahe.def CHECK_ROUTED_DEF=$(RESPIN_FINAL)/ahe.def \
  CHECK_RTL_LIST=$(ECO_RTL_LIST) CHECK_BENCH_LIST=$(ECO_BENCH_LIST)
RESPIN_VIEWS = VIEW_BUILD=$(RESPIN_BUILD) VIEW_FINAL=$(RESPIN_FINAL) VIEWS_REFERENCE_LEF=$(VIEWS)/ahe.lef

.PHONY: respin-signoff
respin-signoff: release-1.2 views
	signoff run $(RESPIN_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(RESPIN_SIGNOFF_OUT) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory equiv EQUIV_DB=$(RESPIN_FINAL)/ahe.odb EQUIV_DIR=$(RESPIN_BUILD)/equiv_final \
	    EQUIV_RTL_LIST=$(ECO_RTL_LIST) EQUIV_STAGES=$(RESPIN_BUILD)/synth/stages || status=1; \
	  $(MAKE) --no-print-directory checks $(RESPIN_CHECKS) || status=1; \
	  $(MAKE) --no-print-directory checks-selftest $(RESPIN_CHECKS) || status=1; \
	  $(MAKE) --no-print-directory check-spares || status=1; \
	  $(MAKE) --no-print-directory views-check views-check-bad $(RESPIN_VIEWS) VIEWS_SIGNOFF=$(RESPIN_SIGNOFF_OUT)/report.json || status=1; \
	  $(MAKE) --no-print-directory power-report $(RESPIN_CHECKS) POWER_BUILD=$(RESPIN_BUILD)/power_work \
	    POWER_DEF=$(CURDIR)/$(RESPIN_FINAL)/ahe.def || status=1; \
	  $(MAKE) --no-print-directory hold-classes HOLD_CLASSES_DEF=$(RESPIN_FINAL)/ahe.def HOLD_CLASSES_OUT=$(RESPIN_BUILD)/hold/classes.log || status=1; \
	  exit $$status

# the layout picture of release 1.2, beside release 1.0's
.PHONY: respin-layout-image
respin-layout-image:
	$(MAKE) --no-print-directory layout-image PICTURE_BUILD=build/picture_respin PICTURE_DEF=$(RESPIN_FINAL)/ahe.def \
	  LAYOUT_PICTURE=runs/ahe_respin_layout.png
