# the handshake proofs of checks/formal.mk on both patched copies, each copy into its own folder
access_formal = FORMAL_RTL=$(call access_src,$(1))/rtl FORMAL_CHECKS=$(call access_src,$(1))/checks/formal \
	FORMAL_OUT=$(ACCESS_BUILD)/formal_$(1)

.PHONY: check-formal-access check-formal-access-bad formal-regbank-bad-reset formal-environment-bad-window

# A new copy can hold files older than the proofs' own copies (a patch taken out
# restores the released file's time), so the proofs' copies are dropped with it.
$(ACCESS_BUILD)/formal_%/sources.done: $(ACCESS_BUILD)/src_%.done
	@rm -rf $(ACCESS_BUILD)/formal_$*/sources
	@mkdir -p $(ACCESS_BUILD)/formal_$*
	@touch $@

# the two faults that the repair mends, each put back as a mutant of the repaired RTL: the
# request's fields cleared by a fabric reset, and a stale window of LATENCY where it is 0
formal-regbank-bad-reset: $(FORMAL_REGBANK_FILES) $(FORMAL_SOURCES)/feq_regbank_request_reset.sv
	@$(call formal_run,regbank,bad_reset,FAIL)

formal-environment-bad-window: $(FORMAL_ENVIRONMENT_FILES) $(FORMAL_SOURCES)/feq_coef_store_window_latency.sv
	@$(call formal_run,store_environment,bad_window,FAIL)

# both copies run, even after a failure in the first
check-formal-access: $(foreach grade,$(ACCESS_GRADES),$(ACCESS_BUILD)/formal_$(grade)/sources.done)
	@failed=""; for grade in $(ACCESS_GRADES); do \
	    $(MAKE) --no-print-directory $(call access_formal,$$grade) check-formal || failed="$$failed $$grade:check-formal"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL in$$failed"; exit 1; fi; echo "$@: PASS"

check-formal-access-bad: $(foreach grade,$(ACCESS_GRADES),$(ACCESS_BUILD)/formal_$(grade)/sources.done)
	@failed=""; for grade in $(ACCESS_GRADES); do \
	    for target in check-formal-bad formal-regbank-bad-reset formal-environment-bad-window; do \
	        $(MAKE) --no-print-directory $(call access_formal,$$grade) $$target || failed="$$failed $$grade:$$target"; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL in$$failed"; exit 1; fi; echo "$@: PASS"
