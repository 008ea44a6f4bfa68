# release 1.4: the 8-lane derivative, release 1.3's sources with LANES = 8,
# laid out from synthesis on an outline of its own in build/l8
L8_BUILD = build/l8
L8_SRC_BUILD = $(L8_BUILD)/source
L8_PATCHES = $(METAL_PATCHES) eco/lanes8_rtl.patch $(wildcard eco/l8_tb.patch)
L8_SRC_VARS = ECO_BUILD=$(L8_SRC_BUILD) ECO_PATCHES='$(L8_PATCHES)'
L8_RTL_LIST = $(L8_SRC_BUILD)/src/rtl/ahe.f
L8_BENCH_LIST = $(L8_SRC_BUILD)/src/tb/ahe_tb.f

L8_FLOORPLAN_SCRIPTS = flow/l8/config.mk flow/respin/pdn.tcl
L8_PLACE_SCRIPTS = flow/respin/spares.tcl flow/respin/place_post.tcl
L8_CTS_SCRIPTS = flow/respin/cts_post.tcl flow/l8/cts_post.tcl

# the last hold repair keeps the tree step's margin, as in release 1.2, and
# also holds the control unit's inputs against the core tree's reference
# register, as shift mode times them
L8_ECO_HOLD_MARGIN = 15
L8_ECO_REPAIR = flow/l8/eco_shift_inputs.tcl
L8_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(L8_BUILD) FLOW_CONFIG=flow/l8/config.mk \
  RTL_LIST=$(L8_RTL_LIST) FLOW_FLOORPLAN_EXTRA='$(L8_FLOORPLAN_SCRIPTS)' FLOW_PLACE_EXTRA='$(L8_PLACE_SCRIPTS)' \
  FLOW_CTS_EXTRA='$(L8_CTS_SCRIPTS)' ECO_HOLD_MARGIN=$(L8_ECO_HOLD_MARGIN) ECO_REPAIR_TCL=$(L8_ECO_REPAIR)

.PHONY: l8-src l8-synth l8-floorplan l8-place l8-cts l8-groute release-1.4
l8-src:
	$(MAKE) --no-print-directory eco-src $(L8_SRC_VARS)

l8-synth: l8-src
	$(L8_MAKE) synth

l8-floorplan: l8-src
	$(L8_MAKE) floorplan

l8-place: l8-src
	$(L8_MAKE) place

l8-cts: l8-src
	$(L8_MAKE) cts

l8-groute: l8-src
	$(L8_MAKE) groute

release-1.4: l8-src macro-views
	$(L8_MAKE) gds views

# the spare rules on the routed layout, with every spare held to its size and
# place after detailed placement, and the same on a copy with one spare gate
# resized, which it must reject
L8_FINAL = $(L8_BUILD)/final
L8_SPARES_CHECK = CHECK_SPARES_ONLY=1 CHECK_SPARES_REFERENCE=$(L8_BUILD)/ahe_place.def CHECK_CONFIG=flow/l8/config.mk \
  $(LAYOUT_CMD) scripts/check_floorplan.tcl

.PHONY: l8-check-spares
l8-check-spares:
	CHECK_DEF=$(L8_FINAL)/ahe.def $(L8_SPARES_CHECK) > $(L8_BUILD)/logs/check_spares.log 2>&1 \
	  || { grep -E '^FAIL|check:' $(L8_BUILD)/logs/check_spares.log; exit 1; }
	grep -E '^pass|check:' $(L8_BUILD)/logs/check_spares.log
	sed -E 's/^( *- spare_0_0_nand0 )NAND2x1_/\1NAND2x2_/' $(L8_FINAL)/ahe.def > $(L8_BUILD)/spares_resized.def
	@! cmp -s $(L8_FINAL)/ahe.def $(L8_BUILD)/spares_resized.def
	@if CHECK_DEF=$(L8_BUILD)/spares_resized.def $(L8_SPARES_CHECK) > $(L8_BUILD)/logs/check_spares_resized.log 2>&1; then \
	  echo "spare check passed a resized spare gate"; exit 1; fi
	grep -E '^FAIL .*differ' $(L8_BUILD)/logs/check_spares_resized.log
	@echo "spare check rejected the resized spare gate, as it must"

# the whole sign-off of the derivative, then the proof of its routed netlist
# against the patched RTL, the own checks and their self-test with its outline
# tolerance and clock-tree goals, the spare rules, the views read back, and the
# power runs
L8_SIGNOFF_CONFIG = signoff/ahe_l8.toml
L8_SIGNOFF_OUT = build/signoff/l8
L8_CHECKS = CHECK_BUILD=$(L8_BUILD)/checks CHECK_FLOORPLAN_DEF=$(L8_BUILD)/ahe_floorplan.def \
  CHECK_PLACED_DEF=$(L8_FINAL)/ahe.def CHECK_CTS_DEF=$(L8_FINAL)/ahe.def CHECK_ROUTED_DEF=$(L8_FINAL)/ahe.def \
  CHECK_RTL_LIST=$(L8_RTL_LIST) CHECK_BENCH_LIST=$(L8_BENCH_LIST) CHECK_LIMITS=signoff/ahe_l8.limits.toml \
  CHECK_UTILIZATION_TOLERANCE=0.5 CHECK_TREE_GOALS='CHECK_INSERTION_GOAL=335 CHECK_SKEW_GOAL=70'
L8_VIEWS = VIEW_BUILD=$(L8_BUILD) VIEW_FINAL=$(L8_FINAL)

.PHONY: l8-signoff
l8-signoff: release-1.4
	signoff run $(L8_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(L8_SIGNOFF_OUT) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory equiv EQUIV_DB=$(L8_FINAL)/ahe.odb EQUIV_DIR=$(L8_BUILD)/equiv_final \
	    EQUIV_RTL_LIST=$(L8_RTL_LIST) EQUIV_STAGES=$(L8_BUILD)/synth/stages || status=1; \
	  $(MAKE) --no-print-directory checks $(L8_CHECKS) || status=1; \
	  $(MAKE) --no-print-directory checks-selftest $(L8_CHECKS) || status=1; \
	  $(MAKE) --no-print-directory l8-check-spares || status=1; \
	  $(MAKE) --no-print-directory views-check views-check-bad $(L8_VIEWS) VIEWS_SIGNOFF=$(L8_SIGNOFF_OUT)/report.json || status=1; \
	  $(MAKE) --no-print-directory power-report $(L8_CHECKS) POWER_BUILD=$(L8_BUILD)/power_work \
	    POWER_DEF=$(CURDIR)/$(L8_FINAL)/ahe.def || status=1; \
	  $(MAKE) --no-print-directory hold-classes HOLD_CLASSES_DEF=$(L8_FINAL)/ahe.def HOLD_CLASSES_OUT=$(L8_BUILD)/hold/classes.log || status=1; \
	  exit $$status

# continuous integration of the derivative: lock, design and bench, the flow
# through placement with its checks and floorplan rules, the outline of its
# scan netlist, and the early sign-off
.PHONY: ci-l8
ci-l8: l8-src macro-views
	signoff run $(L8_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/ci_l8
	$(L8_MAKE) ci-flow
	$(MAKE) --no-print-directory check-outline $(L8_CHECKS)
	signoff run $(L8_SIGNOFF_CONFIG) --early $(L8_BUILD)/ahe_place.def -j $(SIGNOFF_THREADS) --out build/signoff/early_l8

# the layout picture of the derivative, beside release 1.2's
.PHONY: l8-layout-image
l8-layout-image:
	$(MAKE) --no-print-directory layout-image PICTURE_BUILD=build/picture_l8 PICTURE_DEF=$(L8_FINAL)/ahe.def \
	  LAYOUT_PICTURE=runs/ahe_l8_layout.png
