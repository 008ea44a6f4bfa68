# equivalence of the CI flow's last netlist with the RTL
# The scan-stitched netlist is proved in functional mode, with scan_en held at
# 0 and the scan outputs taken off both designs. The checker refuses inputs in
# its own folder and paths through links, so it runs in the real folder with
# its inputs one level below.
EQUIV_DIR = $(FLOW_BUILD)/equiv
EQUIV_DB ?= $(FLOW_BUILD)/ahe_place.odb
EQUIV_LIBS = $(CI_SLOW_LIB_FILES)
EQUIV_JOB = tools/equiv_job.yaml
EQUIV_THREADS ?= 8
EQUIV_RTL_LIST ?= $(RTL_LIST)
EQUIV_RTL_FILES ?= $(shell sed -e 's://.*::' -e 's:\#.*::' $(EQUIV_RTL_LIST) 2>/dev/null)
EQUIV_STAGES ?= $(FLOW_BUILD)/synth/stages
# instances renamed in the proof's copy of the netlist, a line of OLD NEW each
EQUIV_RENAME_FILE ?=

$(EQUIV_DIR)/in/ref.v: $(EQUIV_RTL_LIST) $(EQUIV_RTL_FILES)
	@mkdir -p $(dir $@)
	$(SYNTH_EXE) ref --top ahe $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/ref_findings.txt -o $@ $(EQUIV_RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -5 $(EQUIV_DIR)/ref.log; exit 1; }

$(EQUIV_DIR)/in/net.v: $(EQUIV_DB) flow/write_netlist.tcl flow/drop_ports.py flow/rename_cells.py $(EQUIV_RENAME_FILE)
	@mkdir -p $(dir $@)
	FLOW_DB=$(EQUIV_DB) FLOW_NETLIST=$(EQUIV_DIR)/placed.v $(LAYOUT_CMD) flow/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	python3 -B flow/drop_ports.py $(EQUIV_DIR)/placed.v $@ scan_out
	$(if $(EQUIV_RENAME_FILE),python3 -B flow/rename_cells.py $@ $@ $(EQUIV_RENAME_FILE))

# the same netlist with one inverter made a buffer, which the proof must reject
$(EQUIV_DIR)/in/net_bad.v: $(EQUIV_DIR)/in/net.v
	perl -0pe 's/\bINVx1_ASAP7_75t_L\b/BUFx2_ASAP7_75t_L/' $< > $@
	@! cmp -s $< $@

# job file and run of one netlist, exit code in NAME.status: $(call equiv_run,NETLIST,NAME)
define equiv_run
	rm -rf $(EQUIV_DIR)/in/stages && cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	sed -e 's|NETLIST|$(1)|' -e "s|LIBERTY|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" \
	  -e 's|REPORT|$(2).json|' -e 's|THREADS|$(EQUIV_THREADS)|' $(EQUIV_JOB) > $(EQUIV_DIR)/$(2).yaml
	cd $$(realpath $(EQUIV_DIR)) && { $(EQUIV_EXE) --config $(2).yaml > $(2).log 2>&1; echo $$? > $(2).status; }
endef
space := $(subst ,, )
comma := ,

.PHONY: equiv equiv-bad

equiv: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v $(FLOW_BUILD)/synth/ahe.v
	$(call equiv_run,net.v,equiv)
	@test "$$(cat $(EQUIV_DIR)/equiv.status)" = 0 || { tail -15 $(EQUIV_DIR)/equiv.log; exit 1; }
	@tail -1 $(EQUIV_DIR)/equiv.log | cut -c 1-160

equiv-bad: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net_bad.v $(FLOW_BUILD)/synth/ahe.v
	$(call equiv_run,net_bad.v,equiv_bad)
	@tail -1 $(EQUIV_DIR)/equiv_bad.log | cut -c 1-160
	@status=$$(cat $(EQUIV_DIR)/equiv_bad.status); if [ "$$status" != 1 ]; then \
	  echo "equivalence check gave $$status on an inverted gate, not 1 (not equivalent)"; exit 1; fi
	@echo "equivalence check rejected the inverted gate, as it must"
