# mutants of the saturation guard's RTL, each through the ECO bench's control run in Poppy
# The patched copy is the ECO's own (make guard-sources). Another copy can be given with
# GUARD_MUTANTS_SRC=DIR GUARD_MUTANTS_READY= , which then must be complete already.
GUARD_MUTANTS_SRC ?= build/eco/guard/src
GUARD_MUTANTS_READY ?= build/eco/guard/src.done
GUARD_MUTANTS_OUT ?= build/eco/guard/mutants
GUARD_MUTANTS_JOBS ?= 2
GUARD_MUTANTS_CELLS = $(wildcard $(CHECKS_MODEL_DIR)/asap7sc7p5t_SEQ_*.v)
GUARD_MUTANTS_RUN = $(CHECKS_PYTHON) checks/guard_mutants.py --src $(GUARD_MUTANTS_SRC) --design eco/guard/design.json \
	$(addprefix --model ,$(GUARD_MUTANTS_CELLS) $(GUARD_MUTANTS_SRC)/tb/models/fakeram7_256x32.sv) \
	--sim "$(CHECKS_SIM)" --jobs $(GUARD_MUTANTS_JOBS)
.PHONY: check-guard-mutants check-guard-mutants-bad

check-guard-mutants: $(GUARD_MUTANTS_READY)
	@test -n "$(GUARD_MUTANTS_CELLS)" || { echo "$@: FAIL no clock gate model in $(CHECKS_MODEL_DIR)"; exit 1; }
	@$(GUARD_MUTANTS_RUN) --list checks/guard_mutants.tsv --out $(GUARD_MUTANTS_OUT)/listed \
	    && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }

# the equivalent rewrite of the bad list must come out as a survivor, and the check must fail on it
check-guard-mutants-bad: $(GUARD_MUTANTS_READY)
	@test -n "$(GUARD_MUTANTS_CELLS)" || { echo "$@: FAIL no clock gate model in $(CHECKS_MODEL_DIR)"; exit 1; }
	@if $(GUARD_MUTANTS_RUN) --list checks/guard_mutants_bad.tsv --out $(GUARD_MUTANTS_OUT)/bad; then \
	    echo "$@: FAIL the check passed the equivalent rewrite"; exit 1; fi; \
	if grep -qvP "^\S+\tsurvived\t" $(GUARD_MUTANTS_OUT)/bad/results.tsv || ! test -s $(GUARD_MUTANTS_OUT)/bad/results.tsv; then \
	    echo "$@: FAIL the equivalent rewrite was not reported as surviving"; exit 1; fi; \
	echo "$@: PASS"
