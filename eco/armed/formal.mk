# the handshake proofs of checks/formal.mk on the patched copy, each into its own folder
ARMED_FORMAL_OUT = $(ARMED_BUILD)/formal
ARMED_FORMAL = FORMAL_RTL=$(ARMED_SRC)/rtl FORMAL_CHECKS=$(ARMED_SRC)/checks/formal FORMAL_OUT=$(ARMED_FORMAL_OUT)

.PHONY: check-formal-armed check-formal-armed-bad

# A new copy can hold files older than the proofs' own copies (a patch taken out
# restores the released file's time), so the proofs' copies are dropped with it.
$(ARMED_FORMAL_OUT)/sources.done: $(ARMED_BUILD)/src.done
	@rm -rf $(ARMED_FORMAL_OUT)/sources
	@mkdir -p $(ARMED_FORMAL_OUT)
	@touch $@

check-formal-armed: $(ARMED_FORMAL_OUT)/sources.done
	@$(MAKE) --no-print-directory $(ARMED_FORMAL) check-formal && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }

check-formal-armed-bad: $(ARMED_FORMAL_OUT)/sources.done
	@$(MAKE) --no-print-directory $(ARMED_FORMAL) check-formal-bad && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }
