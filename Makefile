# tool commands, then the layout flow
include tools/tools.mk
include tools/synth_log.mk
include flow/flow.mk
include flow/respin.mk
include flow/metal.mk
include flow/l8.mk
include flow/l8_950.mk
include flow/write_first.mk
include tools/equiv.mk
include scripts/checks.mk
include flow/logic_eco.mk
include tools/eco_compare.mk
include scripts/eco_mutants.mk

.DEFAULT_GOAL := all

# every result from the committed files: release 1.0 and its hand-off views,
# the ECO of release 1.1 and its views, the new layout of release 1.2, the
# metal-only ECO of release 1.3 on it, the 8-lane derivative of release 1.4,
# its 950 MHz grade of release 1.5, and the metal-only ECOs of releases 1.6 to
# 1.8 on the three current parts
.PHONY: all release-1.0 release-1.1
all: release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 release-1.5 release-1.6 release-1.7 release-1.8

release-1.0: gds views

release-1.1: eco-views

# continuous integration: bench, coverage and mutants, the flow through placement,
# equivalence of its netlist, the early sign-off and the own quick checks
SIGNOFF_CONFIG = signoff/ahe.toml
SIGNOFF_THREADS = 8

.PHONY: ci ci-signoff ci-early

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/ci

ci-early: ci-flow macro-views
	signoff run $(SIGNOFF_CONFIG) --early build/flow/ahe_place.def -j $(SIGNOFF_THREADS) --out build/signoff/early

ci: ci-signoff ci-early equiv check-reset-x check-idle-selects ci-eco eco-mutants ci-respin ci-metal ci-l8 ci-l8-950 ci-write-first

# the whole sign-off of release 1.0, then the proof of the routed netlist
# against the RTL, the own checks on it, the hand-off views read back and the
# power runs, and the same for the ECO of release 1.1
# The own checks run whatever sign-off finds, and the target fails if any does.
SIGNOFF_OUT = build/signoff/full
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS = CHECK_PLACED_DEF=build/flow/final/ahe.def CHECK_CTS_DEF=build/flow/final/ahe.def \
  CHECK_ROUTED_DEF=build/flow/final/ahe.def

.PHONY: signoff signoff-1.0
signoff:
	status=0; $(MAKE) --no-print-directory signoff-1.0 || status=1; \
	  $(MAKE) --no-print-directory eco-signoff || status=1; \
	  $(MAKE) --no-print-directory respin-signoff || status=1; \
	  $(MAKE) --no-print-directory metal-signoff || status=1; \
	  $(MAKE) --no-print-directory l8-signoff || status=1; \
	  $(MAKE) --no-print-directory l8-950-signoff || status=1; \
	  $(MAKE) --no-print-directory write-first-signoff || status=1; \
	  exit $$status

signoff-1.0: gds views macro-views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory equiv EQUIV_DB=build/flow/final/ahe.odb EQUIV_DIR=build/flow/equiv_final || status=1; \
	  $(MAKE) --no-print-directory checks $(SIGNOFF_CHECKS) || status=1; \
	  $(MAKE) --no-print-directory checks-selftest $(SIGNOFF_CHECKS) || status=1; \
	  $(MAKE) --no-print-directory views-check views-check-bad VIEWS_SIGNOFF=$(SIGNOFF_OUT)/report.json || status=1; \
	  $(MAKE) --no-print-directory power-report || status=1; \
	  exit $$status

# pictures of the routed layout, committed in runs/ with the run they show:
# the cells by unit, and the clock tree
PICTURE_BUILD = build/picture_work
PICTURE_DEF = build/flow/final/ahe.def
PICTURE_OBJECTS = $(PICTURE_BUILD)/ahe_objects.txt
PICTURE_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef $(CHECK_LEFS)

$(PICTURE_OBJECTS): $(PICTURE_DEF) scripts/layout_objects.tcl
	@mkdir -p $(dir $@)
	PICTURE_LEFS='$(PICTURE_LEFS)' PICTURE_DEF=$< PICTURE_OBJECTS=$@.new \
	  openroad -no_splash -exit -threads 4 scripts/layout_objects.tcl > $(PICTURE_BUILD)/objects.log 2>&1 \
	  || { tail -5 $(PICTURE_BUILD)/objects.log; exit 1; }
	mv $@.new $@

.PHONY: layout-image clock-image
LAYOUT_PICTURE ?= runs/ahe_layout.png

layout-image: $(PICTURE_OBJECTS) scripts/layout_image.py
	python3 -B scripts/layout_image.py $< $(LAYOUT_PICTURE)

clock-image: $(PICTURE_OBJECTS) scripts/layout_image.py
	python3 -B scripts/layout_image.py --clock $< runs/ahe_clock_tree.png

# hold buffers of a routed layout by the class of their worst path, at the fast
# corner with the flow's constraints
HOLD_CLASSES_DEF ?= build/flow/final/ahe.def
HOLD_CLASSES_OUT ?= build/hold/classes.log
HOLD_CLASSES_SDC ?= constraints/ahe_flow.sdc

.PHONY: hold-classes
hold-classes: $(HOLD_CLASSES_DEF) scripts/hold_classes.tcl
	@mkdir -p $(dir $(HOLD_CLASSES_OUT))
	$(CHECK_ENV) CHECK_DEF=$< CHECK_SDC=$(HOLD_CLASSES_SDC) HOLD_CORNER=FF \
	  $(CHECK_LAYOUT) scripts/hold_classes.tcl > $(HOLD_CLASSES_OUT) 2>&1 || { tail -5 $(HOLD_CLASSES_OUT); exit 1; }
	sed -n '/^hold buffers/,$$p' $(HOLD_CLASSES_OUT)
