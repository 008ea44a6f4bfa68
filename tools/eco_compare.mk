# registers whose next state an ECO changes
# eqcheck compares the release's synthesized netlist with the patched one
# register by register; every difference must be a register's data, which the
# ECO then copies, and the comparison must be complete. After it finds the
# differences, eqcheck sometimes leaves points undecided, and never the same
# run twice, so an incomplete answer is run again, eight times at most. Three
# times were not enough in two clean builds beside other runs, and six runs
# with the same inputs gave three complete answers.
ECO_COMPARE_DIR = $(ECO_BUILD)/compare
ECO_COMPARE_LIBS = $(foreach lib,$(SYNTH_LIB_FILES),--lib $(lib))

$(ECO_COMPARE_DIR)/registers.txt: $(FLOW_BUILD)/synth/ahe.v $(ECO_BUILD)/synth/ahe.v tools/changed_registers.py
	rm -rf $(ECO_COMPARE_DIR) && mkdir -p $(ECO_COMPARE_DIR)/in
	cp $(FLOW_BUILD)/synth/ahe.v $(ECO_COMPARE_DIR)/in/release.v
	cp $(ECO_BUILD)/synth/ahe.v $(ECO_COMPARE_DIR)/in/patched.v
	for attempt in 1 2 3 4 5 6 7 8; do \
	  ( cd $$(realpath $(ECO_COMPARE_DIR)) && { $(EQUIV_EXE) in/release.v in/patched.v --top ahe $(ECO_COMPARE_LIBS) --paired \
	    --clock core_clk --clock ctl_clk --report compare.json --log compare_detail.log --threads $(EQUIV_THREADS) --wall 1800 \
	    > compare.log 2>&1; echo $$? > compare.status; } ); \
	  python3 -B tools/changed_registers.py $(ECO_COMPARE_DIR)/compare.status $(ECO_COMPARE_DIR)/compare.json > $@.new && break; \
	  test $$attempt -lt 8 || exit 1; \
	done
	mv $@.new $@
	cat $@
