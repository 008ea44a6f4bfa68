# tool commands, then the layout flow
include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk
include scripts/checks.mk

.DEFAULT_GOAL := all

# every result from the committed files: the layout to GDS and the hand-off views
.PHONY: all
all: gds views

# continuous integration: bench, coverage and mutants, the flow through placement,
# equivalence of its netlist, the early sign-off and the own quick checks
SIGNOFF_CONFIG = signoff/ahe.toml
SIGNOFF_THREADS = 8

.PHONY: ci ci-signoff ci-early

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/ci

ci-early: ci-flow macro-views
	signoff run $(SIGNOFF_CONFIG) --early build/flow/ahe_place.def -j $(SIGNOFF_THREADS) --out build/signoff/early

ci: ci-signoff ci-early equiv check-reset-x check-idle-selects

# the whole sign-off of the routed layout, then the proof of the routed netlist
# against the RTL and the own checks on it
# The own checks run whatever sign-off finds, and the target fails if either does.
SIGNOFF_OUT = build/signoff/full
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS = CHECK_PLACED_DEF=build/flow/final/ahe.def CHECK_CTS_DEF=build/flow/final/ahe.def \
  CHECK_ROUTED_DEF=build/flow/final/ahe.def

.PHONY: signoff
signoff: gds views macro-views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory equiv EQUIV_DB=build/flow/final/ahe.odb EQUIV_DIR=build/flow/equiv_final || status=1; \
	  $(MAKE) --no-print-directory checks $(SIGNOFF_CHECKS) || status=1; \
	  $(MAKE) --no-print-directory checks-selftest $(SIGNOFF_CHECKS) || status=1; \
	  exit $$status

# layout picture of the routed layout, committed in runs/ with the run it shows
.PHONY: layout-image
layout-image: build/flow/final/ahe.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=runs/ahe_layout.png \
	  openroad -no_splash -exit scripts/layout_image.tcl > build/layout_image.log 2>&1 || { tail -5 build/layout_image.log; exit 1; }
