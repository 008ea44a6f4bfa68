# checks of the targets that sign-off does not measure
CHECK_BUILD ?= build/checks
CHECK_THREADS = 4
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_MACROS ?= fakeram_256x64 fakeregfile_64x64
CHECK_LEFS = $(wildcard $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_*_1x_*.lef) \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lef/$(macro).lef)

# layouts and netlists under check
CHECK_FLOORPLAN_DEF ?= build/flow/ahe_floorplan.def
CHECK_PLACED_DEF ?= build/flow/ahe_place.def
CHECK_CTS_DEF ?= build/flow/ahe_route.def
CHECK_ROUTED_DEF ?= build/flow/ahe_route.def
CHECK_SPEF ?=
CHECK_SDC ?= constraints/ahe_func.sdc
CHECK_SCAN_NETLIST ?= $(CHECK_BUILD)/netlist/placed.v
CHECK_ROUTED_NETLIST ?= $(CHECK_BUILD)/netlist/routed.v
CHECK_RTL_LIST ?= rtl/ahe.f
CHECK_BENCH_LIST ?= tb/ahe_tb.f

# a part's limits file, the outline's tolerance, and clock-tree goals that
# are reported beside the limits
CHECK_LIMITS ?= signoff/ahe.limits.toml
CHECK_UTILIZATION_TOLERANCE ?= 1.0
CHECK_TREE_GOALS ?=

# the functional clock of the bench runs that the checks make
CHECK_PERIOD_NS ?= 1.176

CHECK_ENV = CHECK_PLATFORM=$(CHECK_PLATFORM) CHECK_MACROS='$(CHECK_MACROS)' CHECK_SPEF=$(CHECK_SPEF) \
  CHECK_UTILIZATION_TOLERANCE=$(CHECK_UTILIZATION_TOLERANCE) $(CHECK_TREE_GOALS)
CHECK_LAYOUT = openroad -no_splash -exit -threads $(CHECK_THREADS)
CHECK_CELL_MODELS = $(CHECK_BUILD)/cells/asap7_cells.v
CHECK_MACRO_MODELS = $(foreach macro,$(CHECK_MACROS),models/$(macro).v)

# the simulator commands come from the tool settings
define check_simulator
	@test -n '$(value $(1))' || { echo "CHECK $(2) FAIL no simulator command $(1) (limit a simulation run)"; exit 1; }
endef

FORCE:

.PHONY: checks check-clock-tree check-vt-share check-gated-flops check-outline \
  check-power-ratios check-reset-x check-scan-shift check-idle-selects checks-selftest

checks: check-outline check-vt-share check-gated-flops check-clock-tree \
  check-reset-x check-scan-shift check-idle-selects check-power-ratios

# kit cell models under every threshold name, and netlists written from layouts
$(CHECK_CELL_MODELS): scripts/check_cell_models.py
	@mkdir -p $(dir $@)
	python3 -B scripts/check_cell_models.py $(CHECK_PLATFORM)/verilog/stdcell $@

$(CHECK_BUILD)/netlist/placed.v: $(CHECK_PLACED_DEF) scripts/check_write_netlist.tcl
	@mkdir -p $(dir $@)
	$(CHECK_ENV) CHECK_DEF=$< CHECK_NETLIST_OUT=$@ $(CHECK_LAYOUT) scripts/check_write_netlist.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }

$(CHECK_BUILD)/netlist/routed.v: $(CHECK_ROUTED_DEF) scripts/check_write_netlist.tcl
	@mkdir -p $(dir $@)
	$(CHECK_ENV) CHECK_DEF=$< CHECK_NETLIST_OUT=$@ $(CHECK_LAYOUT) scripts/check_write_netlist.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }

# layout checks
check-outline:
	@set -o pipefail; $(CHECK_ENV) CHECK_DEF=$(CHECK_FLOORPLAN_DEF) $(CHECK_LAYOUT) scripts/check_outline.tcl 2>&1 | grep -v '^\[INFO'

check-vt-share:
	@set -o pipefail; $(CHECK_ENV) CHECK_DEF=$(CHECK_PLACED_DEF) $(CHECK_LAYOUT) scripts/check_vt_share.tcl 2>&1 | grep -v '^\[INFO'

check-gated-flops:
	@set -o pipefail; $(CHECK_ENV) CHECK_DEF=$(CHECK_PLACED_DEF) $(CHECK_LAYOUT) scripts/check_gated_flops.tcl 2>&1 | grep -v '^\[INFO'

check-clock-tree:
	@set -o pipefail; $(CHECK_ENV) CHECK_DEF=$(CHECK_CTS_DEF) CHECK_SDC=$(CHECK_SDC) \
	  $(CHECK_LAYOUT) scripts/check_clock_tree.tcl 2>&1 | grep -v '^\[INFO\|^\[WARNING STA-1212'

# macro selects in the idle run
CHECK_IDLE_POKE ?=

check-idle-selects: $(CHECK_CELL_MODELS)
	$(call check_simulator,SIM_RUN,idle_selects)
	@SIM_COMMAND='$(call SIM_RUN,files.f,ahe_tb,+test=idle +period_ns=$(CHECK_PERIOD_NS))' RTL_LIST=$(CHECK_RTL_LIST) BENCH_LIST=$(CHECK_BENCH_LIST) \
	  scripts/check_idle_selects $(CHECK_BUILD)/idle_selects $(CHECK_CELL_MODELS) $(CHECK_IDLE_POKE)

# four-state reset simulation of the rtl
CHECK_RESET_DUT ?= $(addprefix $(CURDIR)/,$(shell sed -e 's://.*::' -e 's:\#.*::' $(CHECK_RTL_LIST)))

check-reset-x: $(CHECK_CELL_MODELS)
	$(call check_simulator,SIM_RUN,reset_x)
	@mkdir -p $(CHECK_BUILD)/reset_x
	@printf '%s\n' $(CURDIR)/$(CHECK_CELL_MODELS) $(addprefix $(CURDIR)/,$(CHECK_MACRO_MODELS)) \
	  $(CHECK_RESET_DUT) $(CURDIR)/tests/reset_x_tb.sv > $(CHECK_BUILD)/reset_x/files.f
	@cd $(CHECK_BUILD)/reset_x && $(call SIM_RUN,files.f,reset_x_tb,) > run.log 2>&1; status=$$?; \
	  grep -v 'warning' run.log | grep -v '^CHECK' | tail -12; grep '^CHECK reset_x' run.log || echo "CHECK reset_x FAIL no result (limit 0)"; \
	  test $$status -eq 0 && grep -q '^CHECK reset_x PASS' run.log

# scan shift simulation through every chain of the stitched netlist
check-scan-shift: $(CHECK_SCAN_NETLIST) $(CHECK_CELL_MODELS)
	$(call check_simulator,SIM_NETLIST_RUN,scan_shift)
	@mkdir -p $(CHECK_BUILD)/scan_shift
	@python3 -B scripts/check_scan_chains.py $(CHECK_SCAN_NETLIST) $(CHECK_BUILD)/scan_shift/chains.args $(CHECK_LEFS) \
	  || { echo "CHECK scan_shift FAIL chains not traced (limit every chain shifts)"; exit 1; }
	@printf '%s\n' $(CURDIR)/$(CHECK_CELL_MODELS) $(addprefix $(CURDIR)/,$(CHECK_MACRO_MODELS)) \
	  $(abspath $(CHECK_SCAN_NETLIST)) $(CURDIR)/tests/scan_shift_tb.sv -f chains.args > $(CHECK_BUILD)/scan_shift/files.f
	@cd $(CHECK_BUILD)/scan_shift && $(call SIM_NETLIST_RUN,files.f,scan_shift_tb,) > run.log 2>&1; status=$$?; \
	  grep '^scan shift' run.log | head -10; grep '^CHECK scan_shift' run.log || echo "CHECK scan_shift FAIL no result (limit every chain shifts)"; \
	  test $$status -eq 0 && grep -q '^CHECK scan_shift PASS' run.log

# power of the routed netlist in three bench runs
# Each run dumps every net of the netlist, and the window that the bench
# prints is cut out of the dump and turned into pin activity.
CHECK_POWER_RUNS = full_load quarter_load idle
CHECK_POWER = $(CHECK_BUILD)/power
CHECK_BENCH_FILES = $(addprefix $(CURDIR)/,$(shell sed -e 's://.*::' -e 's:\#.*::' $(CHECK_BENCH_LIST)))

$(CHECK_POWER)/files.f: $(CHECK_ROUTED_NETLIST) $(CHECK_CELL_MODELS) $(CHECK_BENCH_LIST) FORCE
	@mkdir -p $(dir $@)
	@test -n "$(CHECK_BENCH_FILES)" || { echo "no bench files in $(CHECK_BENCH_LIST)"; exit 1; }
	@printf '%s\n' $(CURDIR)/$(CHECK_CELL_MODELS) $(addprefix $(CURDIR)/,$(CHECK_MACRO_MODELS)) \
	  $(abspath $(CHECK_ROUTED_NETLIST)) $(CHECK_BENCH_FILES) $(CURDIR)/tests/power_window_tb.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The cycles, hits and macro selects of the same window go beside each
# activity file, for the hit rate and the macro power.
$(CHECK_POWER)/%.saif: $(CHECK_POWER)/files.f $(CHECK_ROUTED_NETLIST) $(CHECK_BENCH_FILES) \
  $(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS) tests/power_window_tb.sv scripts/check_vcd_saif.py scripts/power_window.py
	$(call check_simulator,SIM_NETLIST_RUN,power_ratios)
	cd $(CHECK_POWER) && $(call SIM_NETLIST_RUN,files.f,power_window_tb,+test=$* +vcd=$*.vcd +period_ns=$(CHECK_PERIOD_NS)) > $*.log 2>&1 \
	  || { grep -v warning $*.log | tail -10; exit 1; }
	@grep -q '^BENCH PASS' $(CHECK_POWER)/$*.log || { echo "$*: the netlist fails the bench"; exit 1; }
	python3 -B scripts/check_vcd_saif.py $(CHECK_POWER)/$*.vcd \
	  $$(awk '/^FIGURE window_start_ns/ {print $$3}' $(CHECK_POWER)/$*.log) \
	  $$(awk '/^FIGURE window_end_ns/ {print $$3}' $(CHECK_POWER)/$*.log) \
	  $(CHECK_ROUTED_NETLIST) $@.new
	python3 -B scripts/power_window.py $(CHECK_POWER)/$*.vcd \
	  $$(awk '/^FIGURE window_start_ns/ {print $$3}' $(CHECK_POWER)/$*.log) \
	  $$(awk '/^FIGURE window_end_ns/ {print $$3}' $(CHECK_POWER)/$*.log) \
	  $(CHECK_ROUTED_NETLIST) $(CHECK_POWER)/$*.window
	rm -f $(CHECK_POWER)/$*.vcd
	mv $@.new $@

check-power-ratios: $(foreach run,$(CHECK_POWER_RUNS),$(CHECK_POWER)/$(run).saif)
	@set -o pipefail; $(CHECK_ENV) CHECK_DEF=$(CHECK_ROUTED_DEF) CHECK_SDC=$(CHECK_SDC) CHECK_LIMITS=$(CHECK_LIMITS) \
	  CHECK_SAIFS='$+' $(CHECK_LAYOUT) scripts/check_power_ratios.tcl 2>&1 | grep -v '^\[INFO\|^\[WARNING STA-1212'

# power breakdown of the final layout for the run record, in a folder of its own
# The layout goes by its full path, so that make takes it as it stands and
# never starts the flow to bring it up to date.
POWER_BUILD ?= build/power_work
POWER_DEF ?= $(CURDIR)/build/flow/final/ahe.def

.PHONY: power-report
power-report:
	@mkdir -p $(POWER_BUILD)/power
	@set -o pipefail; $(MAKE) --no-print-directory check-power-ratios CHECK_BUILD=$(POWER_BUILD) \
	  CHECK_ROUTED_DEF=$(POWER_DEF) | tee $(POWER_BUILD)/power/report.txt

# every check on its bad input must fail
CHECK_CASES = tests/cases
CHECK_BAD = $(CHECK_BUILD)/bad

define expect_failure
	@echo "selftest $(1)"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(2) > $(CHECK_BAD)/$(1).log 2>&1; then \
	  cat $(CHECK_BAD)/$(1).log; echo "selftest $(1): the check passed a bad input"; exit 1; \
	fi
	@grep '^CHECK .* FAIL' $(CHECK_BAD)/$(1).log || { cat $(CHECK_BAD)/$(1).log; echo "selftest $(1): no FAIL line"; exit 1; }
endef

# one scan flop with its scan enable tied low, so that its chain loads D
$(CHECK_BAD)/scan_tied.v: $(CHECK_SCAN_NETLIST)
	@mkdir -p $(dir $@)
	perl -0pe "s/(SDFH\w+\s+\S+\s*\([^;]*?\.SE\()[^)]*\)/\$${1}1'b0)/" $< > $@
	@! cmp -s $< $@

checks-selftest: $(CHECK_BAD)/scan_tied.v
	@mkdir -p $(CHECK_BAD)
	$(call expect_failure,outline,check-outline CHECK_FLOORPLAN_DEF=$(CHECK_CASES)/outline_square.def)
	$(call expect_failure,vt_share,check-vt-share CHECK_PLACED_DEF=$(CHECK_CASES)/vt_share_slvt.def)
	$(call expect_failure,gated_flops,check-gated-flops CHECK_PLACED_DEF=$(CHECK_CASES)/gated_flops_direct.def)
	$(call expect_failure,clock_tree,check-clock-tree CHECK_CTS_DEF=$(CHECK_CASES)/clock_tree_chain.def \
	  CHECK_SDC=$(CHECK_CASES)/clock_tree_chain.sdc)
	$(call expect_failure,reset_x,check-reset-x CHECK_RESET_DUT=$(CURDIR)/$(CHECK_CASES)/reset_x_unreset.sv)
	$(call expect_failure,scan_shift,check-scan-shift CHECK_SCAN_NETLIST=$(CHECK_BAD)/scan_tied.v)
	$(call expect_failure,idle_selects,check-idle-selects CHECK_IDLE_POKE=IDLE_POKE)
	$(call expect_failure,bank_selects,check-idle-selects CHECK_IDLE_POKE=BANK_POKE)
	$(call expect_failure,power_ratios,check-power-ratios CHECK_POWER_RUNS='full_load full_load full_load')
	@echo "checks-selftest: every check failed on its bad input"
