# tool commands, then the layout flow
include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

.DEFAULT_GOAL := place
