# release 1.5: the 950 MHz grade of the 8-lane part, from release 1.4's sources
# with the texel return registers on the free clock and its own constraints,
# laid out on release 1.4's die and pins in build/l8_950
L950_BUILD = build/l8_950
L950_SRC_BUILD = $(L950_BUILD)/source
L950_PATCHES = $(L8_PATCHES) eco/texel_return_rtl.patch
L950_RTL_LIST = $(L950_SRC_BUILD)/src/rtl/ahe.f
L950_BENCH_LIST = $(L950_SRC_BUILD)/src/tb/ahe_tb.f
L950_FINAL = $(L950_BUILD)/final
L950_CONSTRAINTS = constraints/l8_950
L950_FLOORPLAN_SCRIPTS = flow/l8/config.mk flow/l8_950/config.mk flow/l8_950/outline.tcl flow/l8_950/frozen_outline.tcl \
  flow/l8_950/frozen_pins.tcl flow/respin/pdn.tcl flow/l8_950/pdn.tcl
L950_PLACE_SCRIPTS = flow/respin/scan_stitch.tcl flow/respin/spares.tcl flow/respin/place_post.tcl
L950_CTS_SCRIPTS = flow/respin/cts_post.tcl flow/l8/cts_post.tcl
# Synthesis takes release 1.4's constraints, whose ports are the grade's and
# whose clock is 1.176 ns. At 1.052 ns it built 8,267 um2, 53.74% of the fixed
# core against the floorplan's 53.5% at most, and the layout's repair closes
# the faster clock.
L950_SYNTH_CONSTRAINTS = constraints/ahe_flow.sdc
L950_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(L950_BUILD) FLOW_CONFIG=flow/l8_950/config.mk \
  RTL_LIST=$(L950_RTL_LIST) SYNTH_CONSTRAINTS=$(L950_SYNTH_CONSTRAINTS) FLOW_CONSTRAINTS=$(L950_CONSTRAINTS)/ahe_flow.sdc VIEW_CONSTRAINTS=$(L950_CONSTRAINTS)/ahe_views.sdc \
  VIEW_MODE_CONSTRAINTS=$(L950_CONSTRAINTS) FLOW_EXTRA_SDC_FILES='$(wildcard $(L950_CONSTRAINTS)/*.sdc)' \
  FLOW_FLOORPLAN_EXTRA='$(L950_FLOORPLAN_SCRIPTS)' FLOW_PLACE_EXTRA='$(L950_PLACE_SCRIPTS)' FLOW_CTS_EXTRA='$(L950_CTS_SCRIPTS)' \
  ECO_HOLD_MARGIN=$(L8_ECO_HOLD_MARGIN) ECO_REPAIR_TCL=$(L8_ECO_REPAIR)

# die, core and signal pins of release 1.4, from its routed layout
# The two generated files are committed, so that the grade's flow runs without
# release 1.4's layout. Sign-off compares the result with that layout.
.PHONY: l8-950-src l8-950-frozen l8-950-synth l8-950-floorplan l8-950-place l8-950-cts l8-950-groute release-1.5
l8-950-frozen: $(L8_FINAL)/ahe.def scripts/frozen_outline.py
	python3 -B scripts/frozen_outline.py $< flow/l8_950/frozen_outline.tcl flow/l8_950/frozen_pins.tcl

l8-950-src:
	$(MAKE) --no-print-directory eco-src ECO_BUILD=$(L950_SRC_BUILD) ECO_PATCHES='$(L950_PATCHES)'

l8-950-synth: l8-950-src
	$(L950_MAKE) synth

l8-950-floorplan: l8-950-src
	$(L950_MAKE) floorplan

l8-950-place: l8-950-src
	$(L950_MAKE) place

l8-950-cts: l8-950-src
	$(L950_MAKE) cts

l8-950-groute: l8-950-src
	$(L950_MAKE) groute

release-1.5: l8-950-src macro-views
	$(L950_MAKE) gds views

# the grade's power grid drawn anew on release 1.4's routed layout, and
# sign-off's drop analysis of it alone, with the drop by region
L950_GRID_TRIAL ?= build/grid_trial/l8_950
L950_GRID_PDN ?= flow/l8_950/pdn.tcl
L950_GRID_OUT = build/signoff/grid_$(notdir $(L950_GRID_TRIAL))

.PHONY: l8-950-grid-trial
l8-950-grid-trial: $(L8_FINAL)/ahe.def macro-views
	@mkdir -p $(L950_GRID_TRIAL)/final
	ln -sfn $(CURDIR)/$(L8_BUILD)/synth $(L950_GRID_TRIAL)/synth
	GRID_START_DB=$(L8_FINAL)/ahe.odb GRID_PDN=$(L950_GRID_PDN) GRID_DEF=$(L950_GRID_TRIAL)/final/ahe.def FLOW_DIR=$(CURDIR)/flow \
	  RESPIN_DIR=$(CURDIR)/flow/respin PLATFORM_DIR=$(PLATFORM_HOME) $(LAYOUT_CMD) -threads 4 flow/grid_trial.tcl > $(L950_GRID_TRIAL)/grid.log 2>&1 \
	  || { tail -10 $(L950_GRID_TRIAL)/grid.log; exit 1; }
	signoff run $(L8_SIGNOFF_CONFIG) --only ir -D l8=$(L950_GRID_TRIAL) -j 4 --out $(L950_GRID_OUT)
	python3 -B scripts/drop_map.py $(L950_GRID_OUT)/ir --width 164.954 --height 103.906

# the whole sign-off of the grade, then the proof of its routed netlist against
# the sources, the own checks and their self-test at the grade's period, the
# spare rules, the views read back and held to release 1.4's abstract, and the
# power runs
L950_SIGNOFF_CONFIG = signoff/ahe_l8_950.toml
L950_SIGNOFF_OUT = build/signoff/l8_950
L950_CHECKS = CHECK_BUILD=$(L950_BUILD)/checks CHECK_FLOORPLAN_DEF=$(L950_BUILD)/ahe_floorplan.def \
  CHECK_PLACED_DEF=$(L950_FINAL)/ahe.def CHECK_CTS_DEF=$(L950_FINAL)/ahe.def CHECK_ROUTED_DEF=$(L950_FINAL)/ahe.def \
  CHECK_RTL_LIST=$(L950_RTL_LIST) CHECK_BENCH_LIST=$(L950_BENCH_LIST) CHECK_LIMITS=signoff/ahe_l8_950.limits.toml \
  CHECK_SDC=$(L950_CONSTRAINTS)/ahe_func.sdc CHECK_PERIOD_NS=1.052 CHECK_UTILIZATION_TOLERANCE=0.5 \
  CHECK_TREE_GOALS='CHECK_INSERTION_GOAL=335 CHECK_SKEW_GOAL=70'
L950_VIEWS = VIEW_BUILD=$(L950_BUILD) VIEW_FINAL=$(L950_FINAL) VIEWS_REFERENCE_LEF=$(L8_BUILD)/views/ahe.lef \
  VIEW_CONSTRAINTS=$(L950_CONSTRAINTS)/ahe_views.sdc VIEW_MODE_CONSTRAINTS=$(L950_CONSTRAINTS) \
  FLOW_EXTRA_SDC_FILES='$(wildcard $(L950_CONSTRAINTS)/*.sdc)'
L950_SPARES_CHECK = CHECK_SPARES_ONLY=1 CHECK_SPARES_REFERENCE=$(L950_BUILD)/ahe_place.def CHECK_CONFIG=flow/l8_950/config.mk \
  $(LAYOUT_CMD) scripts/check_floorplan.tcl

.PHONY: l8-950-check-spares l8-950-signoff
l8-950-check-spares:
	CHECK_DEF=$(L950_FINAL)/ahe.def $(L950_SPARES_CHECK) > $(L950_BUILD)/logs/check_spares.log 2>&1 \
	  || { grep -E '^FAIL|check:' $(L950_BUILD)/logs/check_spares.log; exit 1; }
	grep -E '^pass|check:' $(L950_BUILD)/logs/check_spares.log
	sed -E 's/^( *- spare_0_0_nand0 )NAND2x1_/\1NAND2x2_/' $(L950_FINAL)/ahe.def > $(L950_BUILD)/spares_resized.def
	@! cmp -s $(L950_FINAL)/ahe.def $(L950_BUILD)/spares_resized.def
	@if CHECK_DEF=$(L950_BUILD)/spares_resized.def $(L950_SPARES_CHECK) > $(L950_BUILD)/logs/check_spares_resized.log 2>&1; then \
	  echo "spare check passed a resized spare gate"; exit 1; fi
	grep -E '^FAIL .*differ' $(L950_BUILD)/logs/check_spares_resized.log
	@echo "spare check rejected the resized spare gate, as it must"

l8-950-signoff: release-1.5 release-1.4
	signoff run $(L950_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(L950_SIGNOFF_OUT) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory equiv EQUIV_DB=$(L950_FINAL)/ahe.odb EQUIV_DIR=$(L950_BUILD)/equiv_final \
	    EQUIV_RTL_LIST=$(L950_RTL_LIST) EQUIV_STAGES=$(L950_BUILD)/synth/stages || status=1; \
	  $(MAKE) --no-print-directory checks $(L950_CHECKS) || status=1; \
	  $(MAKE) --no-print-directory checks-selftest $(L950_CHECKS) || status=1; \
	  $(MAKE) --no-print-directory l8-950-check-spares || status=1; \
	  $(MAKE) --no-print-directory views-check views-check-bad $(L950_VIEWS) VIEWS_SIGNOFF=$(L950_SIGNOFF_OUT)/report.json || status=1; \
	  $(MAKE) --no-print-directory power-report $(L950_CHECKS) POWER_BUILD=$(L950_BUILD)/power_work \
	    POWER_DEF=$(CURDIR)/$(L950_FINAL)/ahe.def || status=1; \
	  $(MAKE) --no-print-directory hold-classes HOLD_CLASSES_DEF=$(L950_FINAL)/ahe.def HOLD_CLASSES_OUT=$(L950_BUILD)/hold/classes.log \
	    HOLD_CLASSES_SDC=$(L950_CONSTRAINTS)/ahe_flow.sdc || status=1; \
	  exit $$status

# continuous integration of the grade: lock, design and bench, the flow through
# placement with its checks and floorplan rules, the outline of its scan
# netlist, and the early sign-off
.PHONY: ci-l8-950
ci-l8-950: l8-950-src macro-views
	signoff run $(L950_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/ci_l8_950
	$(L950_MAKE) ci-flow
	$(MAKE) --no-print-directory check-outline $(L950_CHECKS)
	signoff run $(L950_SIGNOFF_CONFIG) --early $(L950_BUILD)/ahe_place.def -j $(SIGNOFF_THREADS) --out build/signoff/early_l8_950

# the layout picture of the grade, beside release 1.4's
.PHONY: l8-950-layout-image
l8-950-layout-image:
	$(MAKE) --no-print-directory layout-image PICTURE_BUILD=build/picture_l8_950 PICTURE_DEF=$(L950_FINAL)/ahe.def \
	  LAYOUT_PICTURE=runs/ahe_l8_950_layout.png

# worst slack by class of path at the grade's period, on any layout and its
# parasitics, for the run record
PATH_CLASSES_DEF ?= $(L950_FINAL)/ahe.def
PATH_CLASSES_SPEF ?=
PATH_CLASSES_OUT ?= $(L950_BUILD)/path_classes.log

.PHONY: path-classes
path-classes:
	@mkdir -p $(dir $(PATH_CLASSES_OUT))
	$(CHECK_ENV) CHECK_SPEF=$(PATH_CLASSES_SPEF) CHECK_DEF=$(PATH_CLASSES_DEF) CHECK_SDC=$(L950_CONSTRAINTS)/ahe_func.sdc \
	  $(CHECK_LAYOUT) scripts/path_classes.tcl > $(PATH_CLASSES_OUT) 2>&1 || { tail -5 $(PATH_CLASSES_OUT); exit 1; }
	grep -E '^class|^endpoints|^tns|^wns|^parasitics' $(PATH_CLASSES_OUT)
