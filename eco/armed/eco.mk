# release 1.3, the guard armed from reset: a metal-only ECO of the routed grade top of release 1.2
# The grade top's sources stay as they are. The patches here apply to a copy of them under
# build/eco/armed/src: release 1.1's patched RTL, model, cases and proofs, with the grade's bench.
ARMED_DIR := eco/armed
ARMED_BUILD := build/eco/armed
ARMED_SRC := $(ARMED_BUILD)/src
ARMED_PATCHES = $(sort $(wildcard $(ARMED_DIR)/*.patch))
ARMED_RTL = $(patsubst $(GUARD_SRC)/%,$(ARMED_SRC)/%,$(GUARD_RTL))
ARMED_RTL_ALL = $(patsubst $(GUARD_SRC)/%,$(ARMED_SRC)/%,$(GUARD_RTL_ALL))

.PHONY: armed-sources armed-synth

armed-sources: $(ARMED_BUILD)/src.done

$(ARMED_BUILD)/src.stamp: FORCE
	@mkdir -p $(ARMED_BUILD)
	@$(STAMP) $@ $(ARMED_PATCHES) $(ARMED_DIR)/eco.mk --

# a patch that does not apply cleanly fails the target and leaves no copy
$(ARMED_BUILD)/src.done: $(GUARD_BUILD)/src.done $(GRADE_BENCH_OUT)/src.done $(ARMED_BUILD)/src.stamp
	@rm -rf $(ARMED_SRC) $@
	@mkdir -p $(ARMED_SRC)
	@cp -r $(GUARD_SRC)/. $(ARMED_SRC)
	@cp $(GRADE_BENCH_TB)/feq_tb_pkg.sv $(GRADE_BENCH_TB)/feq_top_tb.sv $(ARMED_SRC)/tb
	@for patch in $(ARMED_PATCHES); do \
	    patch -s -p1 -N -d $(ARMED_SRC) < $$patch || { echo "armed: FAIL $$patch does not apply"; rm -rf $(ARMED_SRC); exit 1; }; \
	    echo "armed: applied $$patch"; \
	done
	@find $(ARMED_SRC) -name '*.orig' -o -name '*.rej' | grep . && { echo "armed: FAIL patch left fuzz"; exit 1; } || true
	@touch $@

# the patched RTL through the grade top's synthesis: the reference of the ECO's equivalence
armed-synth: $(ARMED_BUILD)/src.done
	$(MAKE) --no-print-directory DESIGN=feq_top GRADE=1125 BUILD=$(ARMED_BUILD)/synth VERILOG_FILES="$(ARMED_RTL)" synth
-include $(ARMED_DIR)/layout.mk
-include $(ARMED_DIR)/formal.mk
-include $(ARMED_DIR)/checks.mk
