# mutants of the armed guard's RTL, each through the control run of release 1.3's bench in Poppy
# at the grade's core period. The patched copy is the ECO's own (make armed-sources). Another copy
# can be given with ARMED_MUTANTS_SRC=DIR ARMED_MUTANTS_READY= , which then must be complete already.
ARMED_MUTANTS_SRC ?= build/eco/armed/src
ARMED_MUTANTS_READY ?= build/eco/armed/src.done
ARMED_MUTANTS_DESIGN ?= eco/armed/design.json
ARMED_MUTANTS_OUT ?= build/eco/armed/mutants
ARMED_MUTANTS_JOBS ?= 2
ARMED_MUTANTS_PERIOD ?= 0.888
ARMED_MUTANTS_CELLS = $(wildcard $(CHECKS_MODEL_DIR)/asap7sc7p5t_SEQ_*.v)
ARMED_MUTANTS_RUN = $(CHECKS_PYTHON) checks/guard_mutants.py --src $(ARMED_MUTANTS_SRC) --design $(ARMED_MUTANTS_DESIGN) \
	--prefix build/eco/armed/src/ --cases armed_ --plusarg +period_ns=$(ARMED_MUTANTS_PERIOD) \
	$(addprefix --model ,$(ARMED_MUTANTS_CELLS) $(ARMED_MUTANTS_SRC)/tb/models/fakeram7_256x32.sv) \
	--sim "$(CHECKS_SIM)" --jobs $(ARMED_MUTANTS_JOBS)
.PHONY: check-armed-mutants check-armed-mutants-bad

check-armed-mutants: $(ARMED_MUTANTS_READY)
	@test -n "$(ARMED_MUTANTS_CELLS)" || { echo "$@: FAIL no clock gate model in $(CHECKS_MODEL_DIR)"; exit 1; }
	@$(ARMED_MUTANTS_RUN) --list checks/armed_mutants.tsv --out $(ARMED_MUTANTS_OUT)/listed \
	    && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }

# the equivalent rewrite of the bad list must come out as a survivor, and the check must fail on it
check-armed-mutants-bad: $(ARMED_MUTANTS_READY)
	@test -n "$(ARMED_MUTANTS_CELLS)" || { echo "$@: FAIL no clock gate model in $(CHECKS_MODEL_DIR)"; exit 1; }
	@if $(ARMED_MUTANTS_RUN) --list checks/armed_mutants_bad.tsv --out $(ARMED_MUTANTS_OUT)/bad; then \
	    echo "$@: FAIL the check passed the equivalent rewrite"; exit 1; fi; \
	if ! test -s $(ARMED_MUTANTS_OUT)/bad/results.tsv || grep -qvP "^\S+\tsurvived\t" $(ARMED_MUTANTS_OUT)/bad/results.tsv; then \
	    echo "$@: FAIL the equivalent rewrite was not reported as surviving"; exit 1; fi; \
	echo "$@: PASS"
