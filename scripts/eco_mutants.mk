# mutants of the ECO's new logic, each to be killed by the patched bench at
# every bench seed. Two simulations run at once, because each takes four threads.
ECO_MUTANT_CASES = tests/cases/eco_mutants
ECO_MUTANT_WORK = $(ECO_BUILD)/mutants
ECO_MUTANT_JOBS = 2
ECO_MUTANT_TIMEOUT = 300
ECO_MUTANT_PLUSARGS = +test=axi,responses +period_ns=1.176
ECO_MUTANT_SEEDS = 1 2 3 4
ECO_MUTANT_MODELS = $(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS)

.PHONY: eco-mutants eco-mutants-bad

eco-mutants: $(ECO_RTL_LIST) $(CHECK_CELL_MODELS)
	$(call check_simulator,SIM_RUN,eco_mutants)
	@SIM_COMMAND='$(call SIM_RUN,files.f,ahe_tb,$(ECO_MUTANT_PLUSARGS))' python3 -B scripts/eco_mutants.py \
	  --source $(ECO_SRC) --work $(ECO_MUTANT_WORK) --jobs $(ECO_MUTANT_JOBS) --timeout $(ECO_MUTANT_TIMEOUT) \
	  $(addprefix --seed ,$(ECO_MUTANT_SEEDS)) \
	  $(addprefix --model ,$(ECO_MUTANT_MODELS)) $(sort $(wildcard $(ECO_MUTANT_CASES)/*.patch))

# equivalent rewrites, which the check must report as survivors, and a bench
# that a leading +seed holds at one seed, which it must report as an error
ECO_MUTANT_BAD = tests/cases/eco_mutants_bad

eco-mutants-bad:
	@test -n "$(wildcard $(ECO_MUTANT_BAD)/*.patch)" || { echo "selftest eco_mutants: no mutant in $(ECO_MUTANT_BAD)"; exit 1; }
	@mkdir -p $(CHECK_BAD)
	$(call expect_failure,eco_mutants,eco-mutants ECO_MUTANT_CASES=$(ECO_MUTANT_BAD) ECO_MUTANT_WORK=$(ECO_BUILD)/mutants_bad)
	@for name in $(basename $(notdir $(wildcard $(ECO_MUTANT_BAD)/*.patch))); do \
	  grep -q "^survived *$$name " $(CHECK_BAD)/eco_mutants.log \
	    || { echo "selftest eco_mutants: $$name not reported as a survivor"; exit 1; }; \
	done
	@echo "selftest eco_mutants: the check failed on its equivalent mutant"
	$(call expect_failure,eco_mutants_seed,eco-mutants ECO_MUTANT_PLUSARGS='+seed=9 $(ECO_MUTANT_PLUSARGS)' ECO_MUTANT_WORK=$(ECO_BUILD)/mutants_seed)
	@grep -q "did not take seed" $(CHECK_BAD)/eco_mutants_seed.log \
	  || { echo "selftest eco_mutants: a bench held at one seed was not reported"; exit 1; }
	@echo "selftest eco_mutants: the check failed on a bench held at one seed"
