# tool commands, then the layout flow
include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk
include scripts/checks.mk

.DEFAULT_GOAL := place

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
