# release 1.2: the grade top's bench, and release 1.1's control run at the grade's 888 ps core clock
# (make check-grade-bench)
# The locked bench plans its timed writes from take delays measured at four fabric edges, which
# at 1.0 ns cover both phases of the fabric edges in the core cycle but at 0.888 ns only four of
# 222, so the freeze sweep finds no edge for its clear and the run stops. eco/grade/bench_888.patch,
# applied to a copy of the patched bench, measures every phase; the locked files stay as they are.
GRADE_BENCH_OUT = build/grade_1125/bench
GRADE_BENCH_TB = $(GRADE_BENCH_OUT)/src/tb
GRADE_BENCH_PATCH = eco/grade/bench_888.patch
GRADE_BENCH_PERIOD ?= 0.888
GRADE_BENCH_CELLS = $(wildcard $(CHECKS_MODEL_DIR)/asap7sc7p5t_SEQ_*.v)

# The grade top's bench (designs/feq_top_1125.json) is this copy: release 1.1's patched bench
# with eco/grade/bench_888.patch; make grade-bench-sources builds it, and it is built again when
# the guard's copy or the patch changes in content.
.PHONY: grade-bench-sources
grade-bench-sources: $(GRADE_BENCH_OUT)/src.done

$(GRADE_BENCH_OUT)/src.stamp: FORCE
	@mkdir -p $(GRADE_BENCH_OUT)
	@$(STAMP) $@ $(GRADE_BENCH_PATCH) --

# a patch that does not apply cleanly fails the target and leaves no copy
$(GRADE_BENCH_OUT)/src.done: $(GUARD_BUILD)/src.done $(GRADE_BENCH_OUT)/src.stamp
	@rm -rf $(dir $(GRADE_BENCH_TB)) $@
	@mkdir -p $(GRADE_BENCH_TB)
	@cp $(GUARD_SRC)/tb/feq_tb_pkg.sv $(GUARD_SRC)/tb/feq_top_tb.sv $(GRADE_BENCH_TB)
	@patch -s -p1 -N -d $(dir $(GRADE_BENCH_TB)) < $(GRADE_BENCH_PATCH) \
	    || { echo "grade bench: FAIL $(GRADE_BENCH_PATCH) does not apply"; rm -rf $(dir $(GRADE_BENCH_TB)); exit 1; }
	@find $(dir $(GRADE_BENCH_TB)) -name '*.orig' -o -name '*.rej' | grep . && { echo "grade bench: FAIL patch left fuzz"; exit 1; } || true
	@touch $@

# grade_bench_run LOG, BENCH FOLDER, PERIOD[, RTL]: the control run from the project root, whose
# cases the bench reads by path, on release 1.1's RTL unless another is given; it passes on exit 0
# with BENCH PASS and no BENCH MISMATCH line
grade_bench_run = test -n "$(GRADE_BENCH_CELLS)" || { echo "$(1): no clock gate model in $(CHECKS_MODEL_DIR)"; exit 1; }; \
	mkdir -p $(dir $(1)); \
	$(CHECKS_SIM) --top feq_top_tb $(GRADE_BENCH_CELLS) $(GUARD_SRC)/tb/models/fakeram7_256x32.sv $(or $(4),$(GUARD_RTL_ALL)) \
	    $(2)/feq_tb_pkg.sv $(2)/feq_top_tb.sv +test=control +period_ns=$(3) > $(1) 2>&1; status=$$?; \
	grep -E "^(BENCH|case freeze_sweep|FIGURE freeze|run control)" $(1) | head -6; \
	echo "$(1): $$(grep -c '^apply at fabric edge' $(1)) take trials, $$(grep -c '^case guard_.*: done' $(1)) guard cases done"; \
	[ $$status -eq 0 ] && grep -q "^BENCH PASS" $(1) && ! grep -q "^BENCH MISMATCH" $(1)

# grade_bench_compare A B: the bench's own lines of two run logs into A.lines and B.lines (the
# simulator's messages, which name the copy, left out); true when they are the same
grade_bench_compare = for log in $(1); do grep -vE "^([^ ]+\.sv:[0-9]+: |(ERROR|WARNING|FATAL): |\s+Time: )" $$log > $$log.lines; done; \
	cmp -s $(addsuffix .lines,$(1))

.PHONY: check-grade-bench check-grade-bench-same check-grade-bench-bad

check-grade-bench: $(GRADE_BENCH_OUT)/src.done
	@$(call grade_bench_run,$(GRADE_BENCH_OUT)/control_$(GRADE_BENCH_PERIOD).log,$(GRADE_BENCH_TB),$(GRADE_BENCH_PERIOD)) \
	    && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }

# at 1.0 ns the patch adds no trial: the patched and the locked bench print the same lines
GRADE_BENCH_SAME = $(GRADE_BENCH_OUT)/same/patched_1.0.log $(GRADE_BENCH_OUT)/same/locked_1.0.log
check-grade-bench-same: $(GRADE_BENCH_OUT)/src.done
	@$(call grade_bench_run,$(word 1,$(GRADE_BENCH_SAME)),$(GRADE_BENCH_TB),1.0) || { echo "$@: FAIL"; exit 1; }
	@$(call grade_bench_run,$(word 2,$(GRADE_BENCH_SAME)),$(GUARD_SRC)/tb,1.0) || { echo "$@: FAIL"; exit 1; }
	@$(call grade_bench_compare,$(GRADE_BENCH_SAME)) \
	    && echo "$@: PASS both print the same $$(wc -l < $(word 1,$(GRADE_BENCH_SAME)).lines) lines" \
	    || { echo "$@: FAIL the bench's lines differ:"; diff $(addsuffix .lines,$(GRADE_BENCH_SAME)) | head -10; exit 1; }

# a DUT mutant, CTRL's guard bit read as 0, which the guard cases' timed writes find
GRADE_BENCH_MUTANT = $(GRADE_BENCH_OUT)/bad/mutant
GRADE_BENCH_MUTANT_FROM = read_value\[3\] = guard_q;
GRADE_BENCH_MUTANT_TO = read_value[3] = 1'b0;
$(GRADE_BENCH_MUTANT)/rtl.done: $(GUARD_BUILD)/src.done
	@rm -rf $(GRADE_BENCH_MUTANT) && mkdir -p $(GRADE_BENCH_MUTANT) && cp -r $(GUARD_SRC)/rtl $(GRADE_BENCH_MUTANT)
	@sed -i "s/$(GRADE_BENCH_MUTANT_FROM)/$(GRADE_BENCH_MUTANT_TO)/" $(GRADE_BENCH_MUTANT)/rtl/feq_core_regs.sv
	@test "$$(diff $(GUARD_SRC)/rtl/feq_core_regs.sv $(GRADE_BENCH_MUTANT)/rtl/feq_core_regs.sv | grep -c '^>')" = 1 \
	    || { echo "grade bench: FAIL the mutant does not change one line"; exit 1; }
	@touch $@

# the locked bench at 888 ps must fail on the planner's line, the patched one on the DUT mutant, and
# the comparison of the two benches must find their lines differ there
GRADE_BENCH_BAD = $(GRADE_BENCH_OUT)/bad/patched_$(GRADE_BENCH_PERIOD).log $(GRADE_BENCH_OUT)/bad/locked_$(GRADE_BENCH_PERIOD).log
check-grade-bench-bad: $(GRADE_BENCH_OUT)/src.done $(GRADE_BENCH_MUTANT)/rtl.done
	@if $(call grade_bench_run,$(word 2,$(GRADE_BENCH_BAD)),$(GUARD_SRC)/tb,$(GRADE_BENCH_PERIOD)); then \
	    echo "$@: FAIL the locked bench passed at $(GRADE_BENCH_PERIOD) ns"; exit 1; fi
	@grep -q "^BENCH MISMATCH .*: no fabric edge from" $(word 2,$(GRADE_BENCH_BAD)) \
	    || { echo "$@: FAIL the locked bench failed, but not on the planner"; exit 1; }
	@$(call grade_bench_run,$(word 1,$(GRADE_BENCH_BAD)),$(GRADE_BENCH_TB),$(GRADE_BENCH_PERIOD)) \
	    || { echo "$@: FAIL the patched bench failed"; exit 1; }
	@if $(call grade_bench_run,$(GRADE_BENCH_MUTANT).log,$(GRADE_BENCH_TB),$(GRADE_BENCH_PERIOD),$(patsubst $(GUARD_SRC)/%,$(GRADE_BENCH_MUTANT)/%,$(GUARD_RTL_ALL))); then \
	    echo "$@: FAIL the patched bench passed the DUT mutant"; exit 1; fi
	@if $(call grade_bench_compare,$(GRADE_BENCH_BAD)); then \
	    echo "$@: FAIL the comparison found no difference at $(GRADE_BENCH_PERIOD) ns"; exit 1; fi
	@echo "$@: PASS the check fails on the locked bench and on the DUT mutant, and the comparison on the two benches at $(GRADE_BENCH_PERIOD) ns"
