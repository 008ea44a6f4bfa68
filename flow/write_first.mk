# releases 1.6, 1.7 and 1.8: the write served ahead of a read that waited with
# it, as a change of metal alone on the routed layouts of releases 1.3, 1.4 and
# 1.5, with one spare set each
# Each part has a build folder of its own, with the patched copy of its sources
# in src, their synthesis in synth and the ECO layout in routed.
WRITE_FIRST_PATCHES = eco/write_first_rtl.patch $(wildcard eco/write_first_tb.patch)
WRITE_FIRST_PARTS = ahe ahe_l8 ahe_l8_950

# part settings: the release's build folder, its patches, its routed layout,
# the make flow configuration for the GDS merge, its spare rules, its checks
# and views, and the release it changes
WF_ahe_RELEASE = 1.6
WF_ahe_BASE = release-1.3
WF_ahe_BUILD = build/write_first/ahe
WF_ahe_PATCHES = $(METAL_PATCHES) $(WRITE_FIRST_PATCHES)
WF_ahe_START = $(METAL_FINAL)
WF_ahe_CONFIG = flow/respin/config.mk
WF_ahe_SPARES_PLACED = $(RESPIN_BUILD)/ahe_place.def
WF_ahe_SPARES_USED_BEFORE = $(METAL_SPARES_USED)
WF_ahe_CHECKS = CHECK_FLOORPLAN_DEF=$(RESPIN_BUILD)/ahe_floorplan.def
WF_ahe_VIEWS = VIEWS_REFERENCE_LEF=$(VIEWS)/ahe.lef
WF_ahe_HOLD_SDC = constraints/ahe_flow.sdc
WF_ahe_PERIOD = 1.176
WF_ahe_SDC = constraints/ahe_func.sdc
# the proof names release 1.3's spare flop as release 1.3's does, without
# which it was inconclusive
WF_ahe_EQUIV_NAMES = flow/metal/proof_names.txt

WF_ahe_l8_RELEASE = 1.7
WF_ahe_l8_BASE = release-1.4
WF_ahe_l8_BUILD = build/write_first/ahe_l8
WF_ahe_l8_PATCHES = $(L8_PATCHES) $(WRITE_FIRST_PATCHES)
WF_ahe_l8_START = $(L8_FINAL)
WF_ahe_l8_CONFIG = flow/l8/config.mk
WF_ahe_l8_SPARES_PLACED = $(L8_BUILD)/ahe_place.def
WF_ahe_l8_SPARES_USED_BEFORE =
WF_ahe_l8_CHECKS = CHECK_FLOORPLAN_DEF=$(L8_BUILD)/ahe_floorplan.def CHECK_LIMITS=signoff/ahe_l8.limits.toml \
  CHECK_UTILIZATION_TOLERANCE=0.5 CHECK_TREE_GOALS='CHECK_INSERTION_GOAL=335 CHECK_SKEW_GOAL=70'
WF_ahe_l8_VIEWS = VIEWS_REFERENCE_LEF=$(L8_BUILD)/views/ahe.lef
WF_ahe_l8_HOLD_SDC = constraints/ahe_flow.sdc
WF_ahe_l8_PERIOD = 1.176
WF_ahe_l8_SDC = constraints/ahe_func.sdc
WF_ahe_l8_EQUIV_NAMES =

WF_ahe_l8_950_RELEASE = 1.8
WF_ahe_l8_950_BASE = release-1.5
WF_ahe_l8_950_BUILD = build/write_first/ahe_l8_950
WF_ahe_l8_950_PATCHES = $(L950_PATCHES) $(WRITE_FIRST_PATCHES)
WF_ahe_l8_950_START = $(L950_FINAL)
WF_ahe_l8_950_CONFIG = flow/l8_950/config.mk
WF_ahe_l8_950_SPARES_PLACED = $(L950_BUILD)/ahe_place.def
WF_ahe_l8_950_SPARES_USED_BEFORE =
WF_ahe_l8_950_CHECKS = CHECK_FLOORPLAN_DEF=$(L950_BUILD)/ahe_floorplan.def CHECK_LIMITS=signoff/ahe_l8_950.limits.toml \
  CHECK_SDC=$(L950_CONSTRAINTS)/ahe_func.sdc CHECK_PERIOD_NS=1.052 CHECK_UTILIZATION_TOLERANCE=0.5 \
  CHECK_TREE_GOALS='CHECK_INSERTION_GOAL=335 CHECK_SKEW_GOAL=70'
WF_ahe_l8_950_VIEWS = VIEWS_REFERENCE_LEF=$(L8_BUILD)/views/ahe.lef VIEW_CONSTRAINTS=$(L950_CONSTRAINTS)/ahe_views.sdc \
  VIEW_MODE_CONSTRAINTS=$(L950_CONSTRAINTS) FLOW_EXTRA_SDC_FILES='$(wildcard $(L950_CONSTRAINTS)/*.sdc)'
WF_ahe_l8_950_HOLD_SDC = $(L950_CONSTRAINTS)/ahe_flow.sdc
WF_ahe_l8_950_PERIOD = 1.052
WF_ahe_l8_950_SDC = $(L950_CONSTRAINTS)/ahe_func.sdc
WF_ahe_l8_950_EQUIV_NAMES =

# mutants of the new term, killed by the new test at every bench seed
WRITE_FIRST_MUTANT_CASES = tests/cases/write_first_mutants
WRITE_FIRST_MUTANT_BAD = tests/cases/write_first_mutants_bad

# rules of one part, named by its sign-off configuration
define write_first_part
$(1)_BUILD = $$(WF_$(1)_BUILD)
$(1)_FINAL = $$(WF_$(1)_BUILD)/routed
$(1)_ECO_VARS = ECO_BUILD=$$(WF_$(1)_BUILD) ECO_PATCHES='$$(WF_$(1)_PATCHES)'
$(1)_WORK = $$(CURDIR)/$$(WF_$(1)_BUILD)/orfs
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/ahe/base
$(1)_CHECKS = CHECK_BUILD=$$(WF_$(1)_BUILD)/checks $$(WF_$(1)_CHECKS) CHECK_PLACED_DEF=$$($(1)_FINAL)/ahe.def \
  CHECK_CTS_DEF=$$($(1)_FINAL)/ahe.def CHECK_ROUTED_DEF=$$($(1)_FINAL)/ahe.def \
  CHECK_RTL_LIST=$$(WF_$(1)_BUILD)/src/rtl/ahe.f CHECK_BENCH_LIST=$$(WF_$(1)_BUILD)/src/tb/ahe_tb.f
$(1)_VIEW_VARS = VIEW_BUILD=$$(WF_$(1)_BUILD) VIEW_FINAL=$$($(1)_FINAL) $$(WF_$(1)_VIEWS)
$(1)_SPARES_CHECK = CHECK_SPARES_ONLY=1 CHECK_SPARES_REFERENCE=$$(WF_$(1)_SPARES_PLACED) CHECK_CONFIG=$$(WF_$(1)_CONFIG) \
  $$(LAYOUT_CMD) scripts/check_floorplan.tcl
$(1)_SPARES_USED = $$(WF_$(1)_BUILD)/spares_used.txt
$(1)_SIGNOFF_OUT = build/signoff/$(1)_write_first

.PHONY: $(1)-write-first-src $(1)-write-first-synth $(1)-write-first-layout $(1)-write-first-views release-$$(WF_$(1)_RELEASE)
$(1)-write-first-src:
	$$(MAKE) --no-print-directory eco-src $$($(1)_ECO_VARS)

$(1)-write-first-synth: $(1)-write-first-src
	$$(MAKE) --no-print-directory eco-synth $$($(1)_ECO_VARS)

# the ECO on the release's routed database
$$(WF_$(1)_BUILD)/routed.stamp: FORCE
	$$(call content_stamp,$$@,flow/write_first/eco.tcl flow/load_setup.tcl $$(WF_$(1)_START)/ahe.odb $$(WF_$(1)_START)/ahe.sdc,$$(FLOW_THREADS))

$$($(1)_FINAL)/ahe.def: $$(WF_$(1)_BUILD)/routed.stamp
	@mkdir -p $$($(1)_FINAL) $$(WF_$(1)_BUILD)/logs
	ECO_START_DB=$$(WF_$(1)_START)/ahe.odb ECO_SDC=$$(WF_$(1)_START)/ahe.sdc ECO_OUT=$$($(1)_FINAL) FLOW_DIR=$$(CURDIR)/flow \
	  PLATFORM_DIR=$$(PLATFORM_HOME) SLOW_LIB_FILES='$$(CI_SLOW_LIB_FILES)' FAST_LIB_FILES='$$(CI_FAST_LIB_FILES)' \
	  $$(LAYOUT_CMD) -threads $$(FLOW_THREADS) flow/write_first/eco.tcl > $$(WF_$(1)_BUILD)/logs/layout.log 2>&1 \
	  || { grep -E 'ERROR|^eco' $$(WF_$(1)_BUILD)/logs/layout.log | tail -20; exit 1; }
	grep '^eco' $$(WF_$(1)_BUILD)/logs/layout.log
	cp $$(WF_$(1)_START)/ahe.sdc $$($(1)_FINAL)/ahe.sdc
	cat $$(WF_$(1)_SPARES_USED_BEFORE) $$($(1)_FINAL)/spares_used.txt | sort > $$($(1)_SPARES_USED)

# the merged GDS, by the make flow's own merge
$$($(1)_FINAL)/ahe.gds: $$($(1)_FINAL)/ahe.def
	@mkdir -p $$($(1)_RESULTS) $$($(1)_WORK)/logs/asap7/ahe/base
	cp $$< $$($(1)_RESULTS)/6_final.def
	$$(FLOW_MAKE) DESIGN_CONFIG=$$(CURDIR)/$$(WF_$(1)_CONFIG) WORK_HOME=$$($(1)_WORK) do-gds > $$(WF_$(1)_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $$(WF_$(1)_BUILD)/logs/gds.log; exit 1; }
	cp $$($(1)_RESULTS)/6_final.gds $$@

$(1)-write-first-layout: $$($(1)_FINAL)/ahe.gds

$(1)-write-first-views: $(1)-write-first-layout macro-views
	$$(MAKE) --no-print-directory views $$($(1)_VIEW_VARS)

release-$$(WF_$(1)_RELEASE): $$(WF_$(1)_BASE) $(1)-write-first-src $(1)-write-first-synth
	$$(MAKE) --no-print-directory $(1)-write-first-views

# the spare rules on the ECO layout: the spares in use by name and place, every
# other spare on its ties, every spare where the release placed it, and the
# reach from every flop to the complete sets that are left; then the same with
# a spare gate resized, and with one wired spare left off the list, both of
# which it must reject
.PHONY: $(1)-write-first-check-spares
$(1)-write-first-check-spares: $$($(1)_FINAL)/ahe.def
	CHECK_DEF=$$($(1)_FINAL)/ahe.def CHECK_SPARES_IN_USE="$$$$(cat $$($(1)_SPARES_USED))" $$($(1)_SPARES_CHECK) \
	  > $$(WF_$(1)_BUILD)/logs/check_spares.log 2>&1 || { grep -E '^FAIL|check:' $$(WF_$(1)_BUILD)/logs/check_spares.log; exit 1; }
	grep -E '^pass|^used|^reach|check:' $$(WF_$(1)_BUILD)/logs/check_spares.log
	sed -E 's/^( *- spare_0_0_nand0 )NAND2x1_/\1NAND2x2_/' $$($(1)_FINAL)/ahe.def > $$(WF_$(1)_BUILD)/spares_resized.def
	@! cmp -s $$($(1)_FINAL)/ahe.def $$(WF_$(1)_BUILD)/spares_resized.def
	@if CHECK_DEF=$$(WF_$(1)_BUILD)/spares_resized.def CHECK_SPARES_IN_USE="$$$$(cat $$($(1)_SPARES_USED))" $$($(1)_SPARES_CHECK) \
	  > $$(WF_$(1)_BUILD)/logs/check_spares_resized.log 2>&1; then echo "spare check passed a resized spare gate"; exit 1; fi
	grep -E '^FAIL .*differ' $$(WF_$(1)_BUILD)/logs/check_spares_resized.log
	@echo "spare check rejected the resized spare gate, as it must"
	@if CHECK_DEF=$$($(1)_FINAL)/ahe.def CHECK_SPARES_IN_USE="$$$$(grep -v -x -F -f $$($(1)_FINAL)/spares_used.txt $$($(1)_SPARES_USED); sed 1d $$($(1)_FINAL)/spares_used.txt)" \
	  $$($(1)_SPARES_CHECK) > $$(WF_$(1)_BUILD)/logs/check_spares_unlisted.log 2>&1; then \
	  echo "spare check passed a wired spare left off the list"; exit 1; fi
	grep -E '^FAIL .*(not tied|have a load)' $$(WF_$(1)_BUILD)/logs/check_spares_unlisted.log
	@echo "spare check rejected the wired spare left off the list, as it must"

# setup at SS and hold at FF through each spare cell in use, with sign-off's
# constraints and parasitics of the same layout
.PHONY: $(1)-write-first-paths
$(1)-write-first-paths:
	@for corner in SS FF; do \
	  $$(CHECK_ENV) CHECK_SPEF=$$($(1)_SIGNOFF_OUT)/parasitics/$$$$corner.spef CHECK_DEF=$$($(1)_FINAL)/ahe.def \
	    CHECK_SDC=$$(WF_$(1)_SDC) PATHS_CORNER=$$$$corner PATHS_CELLS="$$$$(cat $$($(1)_FINAL)/spares_used.txt)" \
	    $$(CHECK_LAYOUT) scripts/eco_paths.tcl > $$(WF_$(1)_BUILD)/logs/paths_$$$$corner.log 2>&1 \
	    || { tail -5 $$(WF_$(1)_BUILD)/logs/paths_$$$$corner.log; exit 1; }; \
	  grep '^eco path' $$(WF_$(1)_BUILD)/logs/paths_$$$$corner.log; \
	done

# mutants of the new term, by the checks of release 1.1 on the patched copy
.PHONY: $(1)-write-first-mutants
$(1)-write-first-mutants: $(1)-write-first-src
	$$(MAKE) --no-print-directory eco-mutants $$($(1)_ECO_VARS) ECO_MUTANT_CASES=$$(WRITE_FIRST_MUTANT_CASES) \
	  ECO_MUTANT_PLUSARGS='+test=write_first +period_ns=$$(WF_$(1)_PERIOD)'
	$$(MAKE) --no-print-directory eco-mutants-bad $$($(1)_ECO_VARS) ECO_MUTANT_BAD=$$(WRITE_FIRST_MUTANT_BAD) \
	  ECO_MUTANT_PLUSARGS='+test=write_first +period_ns=$$(WF_$(1)_PERIOD)' CHECK_BAD=$$(WF_$(1)_BUILD)/checks_bad

# the proof of the routed netlist against the patched RTL, guided by the
# patched synthesis, the own checks and their self-test, the spare rules, the
# mutants of the new term, the views read back against a sign-off report of the
# same layout and held to the release's abstract, the power runs and the hold
# classes
.PHONY: $(1)-write-first-own-checks $(1)-write-first-signoff
$(1)-write-first-own-checks:
	status=0; \
	  $$(MAKE) --no-print-directory equiv EQUIV_DB=$$($(1)_FINAL)/ahe.odb EQUIV_DIR=$$(WF_$(1)_BUILD)/equiv_final \
	    EQUIV_RTL_LIST=$$(WF_$(1)_BUILD)/src/rtl/ahe.f EQUIV_STAGES=$$(WF_$(1)_BUILD)/synth/stages \
	    EQUIV_RENAME_FILE=$$(WF_$(1)_EQUIV_NAMES) || status=1; \
	  $$(MAKE) --no-print-directory checks $$($(1)_CHECKS) || status=1; \
	  $$(MAKE) --no-print-directory checks-selftest $$($(1)_CHECKS) || status=1; \
	  $$(MAKE) --no-print-directory $(1)-write-first-check-spares || status=1; \
	  $$(MAKE) --no-print-directory $(1)-write-first-mutants || status=1; \
	  $$(MAKE) --no-print-directory views-check views-check-bad $$($(1)_VIEW_VARS) VIEWS_SIGNOFF=$$($(1)_SIGNOFF_OUT)/report.json || status=1; \
	  $$(MAKE) --no-print-directory power-report $$($(1)_CHECKS) POWER_BUILD=$$(WF_$(1)_BUILD)/power_work \
	    POWER_DEF=$$(CURDIR)/$$($(1)_FINAL)/ahe.def || status=1; \
	  $$(MAKE) --no-print-directory hold-classes HOLD_CLASSES_DEF=$$($(1)_FINAL)/ahe.def \
	    HOLD_CLASSES_OUT=$$(WF_$(1)_BUILD)/hold/classes.log HOLD_CLASSES_SDC=$$(WF_$(1)_HOLD_SDC) || status=1; \
	  exit $$$$status

# the whole sign-off of the release, then its own checks
$(1)-write-first-signoff: release-$$(WF_$(1)_RELEASE) views
	signoff run signoff/$(1)_write_first.toml -j $$(SIGNOFF_THREADS) --out $$($(1)_SIGNOFF_OUT) $$(SIGNOFF_ARGS); status=$$$$?; \
	  $$(MAKE) --no-print-directory $(1)-write-first-own-checks || status=1; \
	  exit $$$$status

# lock, design and bench of the release on the patched sources, and the mutants
# of the new term, for CI
.PHONY: ci-$(1)-write-first
ci-$(1)-write-first: $(1)-write-first-src macro-views
	signoff run signoff/$(1)_write_first.toml --only lock,design,bench -j $$(SIGNOFF_THREADS) --out build/signoff/ci_$(1)_write_first
	$$(MAKE) --no-print-directory $(1)-write-first-mutants

# the layout picture: the spare cells in use and the wires of the nets that the
# ECO changed
.PHONY: $(1)-write-first-image
$(1)-write-first-image:
	$$(MAKE) --no-print-directory build/picture_$(1)_write_first/ahe_objects.txt PICTURE_BUILD=build/picture_$(1)_write_first \
	  PICTURE_DEF=$$($(1)_FINAL)/ahe.def
	python3 -B scripts/layout_image.py build/picture_$(1)_write_first/ahe_objects.txt runs/$(1)_write_first_layout.png \
	  --eco $$($(1)_FINAL)/ahe.def $$($(1)_FINAL)/changed_nets.txt $$($(1)_SPARES_USED)
endef
$(foreach part,$(WRITE_FIRST_PARTS),$(eval $(call write_first_part,$(part))))

.PHONY: write-first-signoff ci-write-first
write-first-signoff:
	status=0; for part in $(WRITE_FIRST_PARTS); do $(MAKE) --no-print-directory $$part-write-first-signoff || status=1; done; exit $$status

# The three parts share nothing but the macro views, so their checks run side
# by side.
ci-write-first: macro-views
	$(MAKE) --no-print-directory -j 3 SIGNOFF_THREADS=5 $(foreach part,$(WRITE_FIRST_PARTS),ci-$(part)-write-first)
