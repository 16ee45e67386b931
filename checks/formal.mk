# formal checks of the register handshake, with Yosys and sby
# check-formal: the fabric end's guarantees, the core end against a capture at every idle edge,
# the coefficient store's use of the override data, the store's environment as the
# adaptation block and the core end drive it, and a reach run beside each proof
# check-formal-bad: each proof fails with a counterexample on an observable mutant
FORMAL_DEFAULT_GOAL := $(.DEFAULT_GOAL)

FORMAL_OUT ?= build/formal
FORMAL_RTL ?= rtl
FORMAL_CHECKS ?= checks/formal
FORMAL_PYTHON ?= python3
FORMAL_YOSYS ?= yosys
FORMAL_SBY ?= sby
# each proof has its own limit of 540 s in its .sby file; this one catches a hung run
FORMAL_WALL_S ?= 600

FORMAL_SOURCES = $(FORMAL_OUT)/sources
FORMAL_CORE_RTL = $(addprefix $(FORMAL_RTL)/,feq_pkg.sv feq_sync.sv feq_core_regs.sv)
FORMAL_CORE_FILES = $(addprefix $(FORMAL_SOURCES)/,feq_pkg.sv feq_sync.sv feq_core_regs.sv core_miter.sv core_state.svh \
	feq_core_regs_capture_idle.sv feq_core_regs_capture_idle_data.sv feq_core_regs_capture_never.sv)
FORMAL_REGBANK_FILES = $(addprefix $(FORMAL_SOURCES)/,feq_pkg.sv feq_sync.sv feq_regbank.sv regbank_check.sv \
	feq_regbank_write_request_early.sv)
FORMAL_STORE_FILES = $(addprefix $(FORMAL_SOURCES)/,feq_pkg.sv clock_gate_cell.sv feq_clock_gate.sv feq_coef_store.sv \
	store_check.sv feq_coef_store_update_not_busy.sv)
FORMAL_ENVIRONMENT_FILES = $(addprefix $(FORMAL_SOURCES)/,feq_pkg.sv feq_sync.sv clock_gate_cell.sv sram_cell.sv \
	feq_clock_gate.sv feq_sram_256x96.sv feq_history.sv feq_gradient.sv feq_coef_store.sv feq_adapt.sv feq_core_regs.sv \
	store_environment.sv)

.PHONY: check-formal check-formal-bad
.PHONY: formal-regbank-proof formal-regbank-reach formal-core-environment formal-core-free formal-core-data formal-core-reach
.PHONY: formal-core-bad formal-regbank-bad formal-store-proof formal-store-reach formal-store-bad
.PHONY: formal-environment-proof formal-environment-reach formal-environment-bad

check-formal:
	@$(call formal_all,formal-regbank-proof formal-regbank-reach formal-core-environment formal-core-free \
	    formal-core-data formal-core-reach formal-store-proof formal-store-reach \
	    formal-environment-proof formal-environment-reach)

check-formal-bad:
	@$(call formal_all,formal-core-bad formal-regbank-bad formal-store-bad formal-environment-bad)

$(FORMAL_SOURCES)/%.sv: $(FORMAL_RTL)/%.sv
	@mkdir -p $(@D)
	cp $< $@

$(FORMAL_SOURCES)/%.sv: $(FORMAL_CHECKS)/%.sv
	@mkdir -p $(@D)
	cp $< $@

# mutants are made from the RTL whenever it changes, never kept as copies
$(FORMAL_SOURCES)/feq_core_regs_%.sv: $(FORMAL_RTL)/feq_core_regs.sv $(FORMAL_CHECKS)/mutate.py
	@mkdir -p $(@D)
	$(FORMAL_PYTHON) $(FORMAL_CHECKS)/mutate.py $* $< $@ --module feq_core_regs_mutant

$(FORMAL_SOURCES)/feq_regbank_%.sv: $(FORMAL_RTL)/feq_regbank.sv $(FORMAL_CHECKS)/mutate.py
	@mkdir -p $(@D)
	$(FORMAL_PYTHON) $(FORMAL_CHECKS)/mutate.py $* $< $@

$(FORMAL_SOURCES)/feq_coef_store_%.sv: $(FORMAL_RTL)/feq_coef_store.sv $(FORMAL_CHECKS)/mutate.py
	@mkdir -p $(@D)
	$(FORMAL_PYTHON) $(FORMAL_CHECKS)/mutate.py $* $< $@

$(FORMAL_SOURCES)/core_state.svh: $(FORMAL_CORE_RTL) $(FORMAL_CHECKS)/state_equal.py
	@mkdir -p $(@D)
	$(FORMAL_YOSYS) -q -l $(FORMAL_OUT)/core_state.log -p "read_slang $(FORMAL_CORE_RTL) --top feq_core_regs; \
	    hierarchy -top feq_core_regs; proc; flatten; memory -nomap; opt_clean; write_json $(FORMAL_OUT)/core_state.json"
	$(FORMAL_PYTHON) $(FORMAL_CHECKS)/state_equal.py $(FORMAL_OUT)/core_state.json feq_core_regs u_original u_mutant $@

# run JOB TASK EXPECTED: one sby task in $(FORMAL_OUT)/JOB_TASK, where EXPECTED is PASS or FAIL.
# A FAIL is expected only with a counterexample trace; a time-out, an error or an undecided proof fails either way.
formal_run = cd $(FORMAL_SOURCES) && TMPDIR=/tmp timeout $(FORMAL_WALL_S) $(FORMAL_SBY) -f -d $(abspath $(FORMAL_OUT))/$(1)_$(2) \
	    $(abspath $(FORMAL_CHECKS)/$(1).sby) $(2) > $(abspath $(FORMAL_OUT))/$(1)_$(2).log 2>&1; \
	status=$$?; log=$(abspath $(FORMAL_OUT))/$(1)_$(2).log; \
	grep -E "summary: (engine_|successful|counterexample|  failed|  reached|  unreached)|DONE" $$log | sed 's/^SBY *[0-9:]* [[][^]]*[]] //'; \
	if [ "$(3)" = PASS ] && [ $$status -eq 0 ] && grep -q "DONE (PASS, rc=0)" $$log; then \
	    echo "pass formal $(1) $(2)"; \
	elif [ "$(3)" = FAIL ] && [ $$status -eq 2 ] && grep -q "DONE (FAIL, rc=2)" $$log && grep -q "counterexample trace" $$log; then \
	    echo "pass formal $(1) $(2): counterexample as expected"; \
	else \
	    echo "FAIL formal $(1) $(2): sby exit $$status, expected $(3) (see $$log)"; exit 1; \
	fi

# every part runs, even after a failure
formal_all = failed=""; for part in $(1); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$part || failed="$$failed $$part"; done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL in$$failed"; exit 1; fi; echo "$@: PASS"

# each task of a job, the bad one expected to fail
formal_expect = $(if $(filter bad,$(1)),FAIL,PASS)

formal-regbank-proof formal-regbank-reach formal-regbank-bad: formal-regbank-%: $(FORMAL_REGBANK_FILES)
	@$(call formal_run,regbank,$*,$(call formal_expect,$*))

formal-core-environment formal-core-free formal-core-data formal-core-reach formal-core-bad: formal-core-%: $(FORMAL_CORE_FILES)
	@$(call formal_run,core_miter,$*,$(call formal_expect,$*))

formal-store-proof formal-store-reach formal-store-bad: formal-store-%: $(FORMAL_STORE_FILES)
	@$(call formal_run,store,$*,$(call formal_expect,$*))

formal-environment-proof formal-environment-reach formal-environment-bad: formal-environment-%: $(FORMAL_ENVIRONMENT_FILES)
	@$(call formal_run,store_environment,$*,$(call formal_expect,$*))

# included in another makefile, its default goal stays
ifneq ($(firstword $(MAKEFILE_LIST)),$(lastword $(MAKEFILE_LIST)))
.DEFAULT_GOAL := $(FORMAL_DEFAULT_GOAL)
endif
