# release 1.3: TEX_DEFER as a change of metal alone on the routed layout of
# release 1.2
# The patched copy and its synthesis reuse the rules of release 1.1 in a build
# folder of their own, with the patches of both releases.
METAL_BUILD = build/metal
METAL_PATCHES = eco/decerr_rtl.patch eco/decerr_tb.patch eco/texdefer_rtl.patch $(wildcard eco/texdefer_tb.patch)
METAL_ECO_VARS = ECO_BUILD=$(METAL_BUILD) ECO_PATCHES='$(METAL_PATCHES)'
METAL_RTL_LIST = $(METAL_BUILD)/src/rtl/ahe.f
METAL_BENCH_LIST = $(METAL_BUILD)/src/tb/ahe_tb.f

.PHONY: metal-src metal-synth
metal-src:
	$(MAKE) --no-print-directory eco-src $(METAL_ECO_VARS)

metal-synth:
	$(MAKE) --no-print-directory eco-synth $(METAL_ECO_VARS)

# mutants of the new logic, by the checks of release 1.1 on the patched copy
METAL_MUTANT_PLUSARGS = +test=texdefer +period_ns=1.176

.PHONY: metal-mutants metal-mutants-bad
metal-mutants:
	$(MAKE) --no-print-directory eco-mutants $(METAL_ECO_VARS) ECO_MUTANT_CASES=tests/cases/metal_mutants \
	  ECO_MUTANT_PLUSARGS='$(METAL_MUTANT_PLUSARGS)'

metal-mutants-bad:
	$(MAKE) --no-print-directory eco-mutants-bad $(METAL_ECO_VARS) ECO_MUTANT_BAD=tests/cases/metal_mutants_bad \
	  ECO_MUTANT_PLUSARGS='$(METAL_MUTANT_PLUSARGS)' CHECK_BAD=$(METAL_BUILD)/checks_bad

# the ECO on the routed database of release 1.2
METAL_START = $(RESPIN_BUILD)/final
METAL_FINAL = $(METAL_BUILD)/routed
METAL_WORK = $(CURDIR)/$(METAL_BUILD)/orfs
METAL_RESULTS = $(METAL_WORK)/results/asap7/ahe/base

$(METAL_BUILD)/routed.stamp: FORCE
	$(call content_stamp,$@,flow/metal/eco.tcl flow/load_setup.tcl $(METAL_START)/ahe.odb $(METAL_START)/ahe.sdc,$(FLOW_THREADS))

$(METAL_FINAL)/ahe.def: $(METAL_BUILD)/routed.stamp
	@mkdir -p $(METAL_FINAL) $(METAL_BUILD)/logs
	METAL_START_DB=$(METAL_START)/ahe.odb METAL_SDC=$(METAL_START)/ahe.sdc METAL_OUT=$(METAL_FINAL) FLOW_DIR=$(CURDIR)/flow \
	  PLATFORM_DIR=$(PLATFORM_HOME) SLOW_LIB_FILES='$(CI_SLOW_LIB_FILES)' FAST_LIB_FILES='$(CI_FAST_LIB_FILES)' \
	  $(LAYOUT_CMD) -threads $(FLOW_THREADS) flow/metal/eco.tcl > $(METAL_BUILD)/logs/layout.log 2>&1 \
	  || { grep -E 'ERROR|^eco' $(METAL_BUILD)/logs/layout.log | tail -20; exit 1; }
	grep '^eco' $(METAL_BUILD)/logs/layout.log
	cp $(METAL_START)/ahe.sdc $(METAL_FINAL)/ahe.sdc

# the merged GDS, by the make flow's own merge
$(METAL_FINAL)/ahe.gds: $(METAL_FINAL)/ahe.def
	@mkdir -p $(METAL_RESULTS) $(METAL_WORK)/logs/asap7/ahe/base
	cp $< $(METAL_RESULTS)/6_final.def
	$(FLOW_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/respin/config.mk WORK_HOME=$(METAL_WORK) do-gds > $(METAL_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(METAL_BUILD)/logs/gds.log; exit 1; }
	cp $(METAL_RESULTS)/6_final.gds $@

.PHONY: metal-layout metal-views release-1.3
metal-layout: $(METAL_FINAL)/ahe.gds

METAL_VIEWS = VIEW_BUILD=$(METAL_BUILD) VIEW_FINAL=$(METAL_FINAL) VIEWS_REFERENCE_LEF=$(VIEWS)/ahe.lef

metal-views: metal-layout macro-views
	$(MAKE) --no-print-directory views $(METAL_VIEWS)

release-1.3: release-1.2 metal-src metal-synth
	$(MAKE) --no-print-directory metal-views

# the spare rules on the ECO layout: the spares in use by name and place, every
# other spare on its ties, every spare where release 1.2 placed it, and the
# reach from every flop to the complete sets that are left; then the same with
# a spare gate resized, and with one wired spare left off the list, both of
# which it must reject
METAL_SPARES_USED = $(METAL_FINAL)/spares_used.txt
METAL_SPARES_CHECK = CHECK_SPARES_ONLY=1 CHECK_SPARES_REFERENCE=$(RESPIN_BUILD)/ahe_place.def CHECK_CONFIG=flow/respin/config.mk \
  $(LAYOUT_CMD) scripts/check_floorplan.tcl

.PHONY: metal-check-spares
metal-check-spares: $(METAL_FINAL)/ahe.def
	CHECK_DEF=$(METAL_FINAL)/ahe.def CHECK_SPARES_IN_USE="$$(cat $(METAL_SPARES_USED))" $(METAL_SPARES_CHECK) \
	  > $(METAL_BUILD)/logs/check_spares.log 2>&1 || { grep -E '^FAIL|check:' $(METAL_BUILD)/logs/check_spares.log; exit 1; }
	grep -E '^pass|^used|^reach|check:' $(METAL_BUILD)/logs/check_spares.log
	sed -E 's/^( *- spare_0_0_nand0 )NAND2x1_/\1NAND2x2_/' $(METAL_FINAL)/ahe.def > $(METAL_BUILD)/spares_resized.def
	@! cmp -s $(METAL_FINAL)/ahe.def $(METAL_BUILD)/spares_resized.def
	@if CHECK_DEF=$(METAL_BUILD)/spares_resized.def CHECK_SPARES_IN_USE="$$(cat $(METAL_SPARES_USED))" $(METAL_SPARES_CHECK) \
	  > $(METAL_BUILD)/logs/check_spares_resized.log 2>&1; then echo "spare check passed a resized spare gate"; exit 1; fi
	grep -E '^FAIL .*differ' $(METAL_BUILD)/logs/check_spares_resized.log
	@echo "spare check rejected the resized spare gate, as it must"
	@if CHECK_DEF=$(METAL_FINAL)/ahe.def CHECK_SPARES_IN_USE="$$(sed 1d $(METAL_SPARES_USED))" $(METAL_SPARES_CHECK) \
	  > $(METAL_BUILD)/logs/check_spares_unlisted.log 2>&1; then echo "spare check passed a wired spare left off the list"; exit 1; fi
	grep -E '^FAIL .*(not tied|have a load)' $(METAL_BUILD)/logs/check_spares_unlisted.log
	@echo "spare check rejected the wired spare left off the list, as it must"

# the whole sign-off of release 1.3, then the proof of its routed netlist
# against the patched RTL, the own checks and their self-test, the spare rules,
# the mutants of the new logic, the views read back and held to release 1.0's
# abstract, and the power runs
METAL_SIGNOFF_CONFIG = signoff/ahe_metal.toml
METAL_SIGNOFF_OUT = build/signoff/metal
METAL_CHECKS = CHECK_BUILD=$(METAL_BUILD)/checks CHECK_FLOORPLAN_DEF=$(RESPIN_BUILD)/ahe_floorplan.def \
  CHECK_PLACED_DEF=$(METAL_FINAL)/ahe.def CHECK_CTS_DEF=$(METAL_FINAL)/ahe.def CHECK_ROUTED_DEF=$(METAL_FINAL)/ahe.def \
  CHECK_RTL_LIST=$(METAL_RTL_LIST) CHECK_BENCH_LIST=$(METAL_BENCH_LIST)

# proof of the routed netlist against the patched RTL
# The proof pairs registers by name before behaviour. Under random stimulus
# TEX_DEFER behaves like ENTRY_PC[1], since both load WDATA[1] on one address
# in 65,536, so the spare flop that holds it is given the patched synthesis's
# register name in the proof's copy of the netlist.
.PHONY: metal-equiv
metal-equiv:
	$(MAKE) --no-print-directory equiv EQUIV_DB=$(METAL_FINAL)/ahe.odb EQUIV_DIR=$(METAL_BUILD)/equiv_final \
	  EQUIV_RTL_LIST=$(METAL_RTL_LIST) EQUIV_STAGES=$(METAL_BUILD)/synth/stages EQUIV_RENAME_FILE=flow/metal/proof_names.txt

.PHONY: metal-signoff
metal-signoff: release-1.3 views
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(METAL_SIGNOFF_OUT) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory metal-equiv || status=1; \
	  $(MAKE) --no-print-directory checks $(METAL_CHECKS) || status=1; \
	  $(MAKE) --no-print-directory checks-selftest $(METAL_CHECKS) || status=1; \
	  $(MAKE) --no-print-directory metal-check-spares || status=1; \
	  $(MAKE) --no-print-directory metal-mutants metal-mutants-bad || status=1; \
	  $(MAKE) --no-print-directory views-check views-check-bad $(METAL_VIEWS) VIEWS_SIGNOFF=$(METAL_SIGNOFF_OUT)/report.json || status=1; \
	  $(MAKE) --no-print-directory power-report $(METAL_CHECKS) POWER_BUILD=$(METAL_BUILD)/power_work \
	    POWER_DEF=$(CURDIR)/$(METAL_FINAL)/ahe.def || status=1; \
	  exit $$status

# lock, design and bench of release 1.3 on the patched sources, and the
# mutants of its new logic, for CI
.PHONY: ci-metal
ci-metal: metal-src
	signoff run $(METAL_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/ci_metal
	$(MAKE) --no-print-directory metal-mutants metal-mutants-bad

# the layout picture of release 1.3: the spare cells in use and the wires of
# the nets that the ECO changed, around the two sets
.PHONY: metal-layout-image
metal-layout-image:
	$(MAKE) --no-print-directory build/picture_metal/ahe_objects.txt PICTURE_BUILD=build/picture_metal PICTURE_DEF=$(METAL_FINAL)/ahe.def
	python3 -B scripts/layout_image.py build/picture_metal/ahe_objects.txt runs/ahe_metal_layout.png \
	  --eco $(METAL_FINAL)/ahe.def $(METAL_FINAL)/changed_nets.txt $(METAL_SPARES_USED)
