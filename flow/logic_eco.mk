# release 1.1: the functional ECO on the routed database of release 1.0
# The frozen sources stay as they are. The ECO's patches are applied to a copy,
# which is synthesized with the same script, and the changed registers' cones
# are copied into the routed database.
ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = eco/decerr_rtl.patch $(wildcard eco/decerr_tb.patch)
ECO_RTL_LIST = $(ECO_SRC)/rtl/ahe.f
ECO_BENCH_LIST = $(ECO_SRC)/tb/ahe_tb.f
ECO_START = $(FINAL)

.PHONY: eco-src eco-synth

# patched copy of the sources
$(ECO_BUILD)/src.stamp: FORCE
	$(call content_stamp,$@,$(RTL_LIST) $(RTL_FILES) tb/ahe_tb.f $(shell cat tb/ahe_tb.f) $(ECO_PATCHES),)

$(ECO_RTL_LIST): $(ECO_BUILD)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i 's:^rtl/:$(ECO_SRC)/rtl/:' $(ECO_SRC)/rtl/ahe.f
	sed -i 's:^tb/:$(ECO_SRC)/tb/:' $(ECO_SRC)/tb/ahe_tb.f

eco-src: $(ECO_RTL_LIST)

# synthesis of the patched sources, with the script and constraints of release 1.0
$(ECO_BUILD)/synth.stamp: $(ECO_RTL_LIST) FORCE
	$(call content_stamp,$@,$(ECO_RTL_LIST) $(shell cat $(ECO_RTL_LIST) 2>/dev/null) $(SYNTH_SCRIPT_FILE) $(SDC_FILES),$(SYNTH_LIB_FILES) $(SYNTH_EXE))

$(ECO_BUILD)/synth/ahe.v: $(ECO_BUILD)/synth.stamp
	@mkdir -p $(ECO_BUILD)/logs
	$(SYNTH_CMD) $(ECO_BUILD)/synth $(ECO_RTL_LIST) constraints/ahe_flow.sdc > $(ECO_BUILD)/logs/synth.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/synth.log; exit 1; }

eco-synth: $(ECO_BUILD)/synth/ahe.v

# registers whose next state the patch changes, from the equivalence of the
# release's synthesized netlist with the patched one (tools/eco_compare.mk)
ECO_REGISTERS = $(ECO_BUILD)/compare/registers.txt

# cone edits for the routed database
ECO_FLOW = $(ECO_BUILD)/flow
ECO_EDITS = $(ECO_FLOW)/edits.tcl

$(ECO_EDITS): $(ECO_REGISTERS) $(ECO_BUILD)/synth/ahe.v $(FINAL)/ahe.def flow/eco_cone.py
	@mkdir -p $(dir $@)
	python3 -B flow/eco_cone.py $(ECO_BUILD)/synth/ahe.v $(FINAL)/ahe.v $(ECO_REGISTERS) $@ $(CI_SLOW_LIB_FILES)

.PHONY: eco-cone eco-layout eco-gds
eco-cone: $(ECO_EDITS)

# the ECO on the release's routed database
ECO_FINAL = $(ECO_BUILD)/final
ECO_WORK = $(CURDIR)/$(ECO_BUILD)/orfs
ECO_RESULTS = $(ECO_WORK)/results/asap7/ahe/base

$(ECO_BUILD)/layout.stamp: $(ECO_EDITS) $(FINAL)/ahe.def FORCE
	$(call content_stamp,$@,$(ECO_EDITS) flow/logic_eco.tcl flow/load_setup.tcl $(FINAL)/ahe.odb $(FINAL)/ahe.sdc,$(FILL_CELLS) $(DONT_USE_CELLS) $(FLOW_THREADS))

$(ECO_FINAL)/ahe.def: $(ECO_BUILD)/layout.stamp
	@mkdir -p $(ECO_FINAL) $(ECO_BUILD)/logs
	ECO_START_DB=$(FINAL)/ahe.odb ECO_SDC=$(FINAL)/ahe.sdc ECO_EDITS=$(ECO_EDITS) ECO_OUT=$(ECO_FINAL) FLOW_DIR=$(CURDIR)/flow \
	  PLATFORM_DIR=$(PLATFORM_HOME) SLOW_LIB_FILES='$(CI_SLOW_LIB_FILES)' FAST_LIB_FILES='$(CI_FAST_LIB_FILES)' \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' FILL_CELLS='$(FILL_CELLS)' $(LAYOUT_CMD) -threads $(FLOW_THREADS) flow/logic_eco.tcl \
	  > $(ECO_BUILD)/logs/layout.log 2>&1 || { grep -E 'ERROR|^eco' $(ECO_BUILD)/logs/layout.log | tail -20; exit 1; }
	grep '^eco' $(ECO_BUILD)/logs/layout.log
	cp $(FINAL)/ahe.sdc $(ECO_FINAL)/ahe.sdc

eco-layout: $(ECO_FINAL)/ahe.def

# the merged GDS of the ECO layout, by the make flow's own merge
$(ECO_FINAL)/ahe.gds: $(ECO_FINAL)/ahe.def
	@mkdir -p $(ECO_RESULTS) $(ECO_WORK)/logs/asap7/ahe/base
	cp $< $(ECO_RESULTS)/6_final.def
	$(FLOW_MAKE) WORK_HOME=$(ECO_WORK) do-gds > $(ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $@

eco-gds: $(ECO_FINAL)/ahe.gds

# hand-off views of release 1.1, from the ECO layout
ECO_VIEWS = VIEW_BUILD=$(ECO_BUILD) VIEW_FINAL=$(ECO_FINAL)

.PHONY: eco-views
eco-views: $(ECO_FINAL)/ahe.gds macro-views
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

# the whole sign-off of the ECO layout, then the proof of its netlist against
# the patched RTL, guided by the patched synthesis, the own checks on it, the mutants of the new logic, the
# views read back and the power runs
ECO_SIGNOFF_CONFIG = signoff/ahe_eco.toml
ECO_SIGNOFF_OUT = build/signoff/eco
ECO_CHECKS = CHECK_BUILD=$(ECO_BUILD)/checks CHECK_FLOORPLAN_DEF=$(FLOW_BUILD)/ahe_floorplan.def \
  CHECK_PLACED_DEF=$(ECO_FINAL)/ahe.def CHECK_CTS_DEF=$(ECO_FINAL)/ahe.def CHECK_ROUTED_DEF=$(ECO_FINAL)/ahe.def \
  CHECK_RTL_LIST=$(ECO_RTL_LIST) CHECK_BENCH_LIST=$(ECO_BENCH_LIST)

.PHONY: eco-signoff
eco-signoff: eco-views macro-views
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory equiv EQUIV_DB=$(ECO_FINAL)/ahe.odb EQUIV_DIR=$(ECO_BUILD)/equiv_final \
	    EQUIV_RTL_LIST=$(ECO_RTL_LIST) EQUIV_STAGES=$(ECO_BUILD)/synth/stages || status=1; \
	  $(MAKE) --no-print-directory checks $(ECO_CHECKS) || status=1; \
	  $(MAKE) --no-print-directory checks-selftest $(ECO_CHECKS) || status=1; \
	  $(MAKE) --no-print-directory eco-mutants eco-mutants-bad || status=1; \
	  $(MAKE) --no-print-directory views-check views-check-bad $(ECO_VIEWS) VIEWS_SIGNOFF=$(ECO_SIGNOFF_OUT)/report.json || status=1; \
	  $(MAKE) --no-print-directory power-report $(ECO_CHECKS) POWER_BUILD=$(ECO_BUILD)/power_work \
	    POWER_DEF=$(CURDIR)/$(ECO_FINAL)/ahe.def || status=1; \
	  exit $$status

# lock, design and bench of the ECO configuration on the patched sources, for CI
.PHONY: ci-eco
ci-eco: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/ci_eco
