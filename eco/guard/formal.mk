# the handshake proofs of checks/formal.mk on the patched copy, each into its own folder
GUARD_FORMAL_OUT = $(GUARD_BUILD)/formal
GUARD_FORMAL = FORMAL_RTL=$(GUARD_SRC)/rtl FORMAL_CHECKS=$(GUARD_SRC)/checks/formal FORMAL_OUT=$(GUARD_FORMAL_OUT)

.PHONY: check-formal-guard check-formal-guard-bad

# A new copy can hold files older than the proofs' own copies (a patch taken out
# restores the released file's time), so the proofs' copies are dropped with it.
$(GUARD_FORMAL_OUT)/sources.done: $(GUARD_BUILD)/src.done
	@rm -rf $(GUARD_FORMAL_OUT)/sources
	@mkdir -p $(GUARD_FORMAL_OUT)
	@touch $@

check-formal-guard: $(GUARD_FORMAL_OUT)/sources.done
	@$(MAKE) --no-print-directory $(GUARD_FORMAL) check-formal && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }

check-formal-guard-bad: $(GUARD_FORMAL_OUT)/sources.done
	@$(MAKE) --no-print-directory $(GUARD_FORMAL) check-formal-bad && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }
