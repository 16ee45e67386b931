# release 1.2: the project's checks on the grade's layouts (make check-grade), as on release 1.0's,
# each into its own folder. The top's RTL is release 1.1's patched copy, which the grade synthesizes;
# the top is timed and its exceptions read with the grade tile's views and both levels' grade constraints.
# The targets check adds the spare cells' count and mix, and the pin orders are compared with
# release 1.0's abstracts, since the grade keeps both levels' pins.
GRADE_TILE_BUILD = build/feq_tile_1125
GRADE_TOP_BUILD = build/feq_top_1125
GRADE_CHECKS_OUT = build/grade_1125/checks
GRADE_RELEASE_TILE_LEF ?= build/feq_tile/views/feq_tile.lef
GRADE_RELEASE_TOP_LEF ?= build/feq_top/views/feq_top.lef

GRADE_CHECKS = CHECKS_OUT=$(GRADE_CHECKS_OUT) CHECKS_TILE_BUILD=$(GRADE_TILE_BUILD) CHECKS_TOP_BUILD=$(GRADE_TOP_BUILD) \
	CHECKS_TOP_RTL="$(GUARD_RTL_ALL) $(GUARD_SRC)/tb/models/fakeram7_256x32.sv" \
	CHECKS_TILE_VIEW=$(GRADE_TILE_BUILD)/views/feq_tile.lef CHECKS_TILE_VIEWS=$(GRADE_TILE_BUILD)/views \
	$(foreach level,tile top,CHECKS_SDC_$(level)_func=constraints/feq_$(level)_1125.sdc \
	    CHECKS_SDC_$(level)_shift=constraints/feq_$(level)_1125_shift.sdc) \
	CHECKS_TARGETS_OPTIONS=--spares CHECKS_SCAN_OPTIONS=--spares
GRADE_CHECK_PARTS = check-scan-tile check-scan-top $(CHECKS_XPROP_RUNS) check-targets \
	check-flat-func check-flat-shift check-exceptions
GRADE_PIN_PARTS = check-grade-pins-tile check-grade-pins-top
GRADE_BAD_PARTS = check-grade-pins-tile-bad check-grade-pins-top-bad check-grade-spares-cases check-grade-scan-spares-bad

.PHONY: check-grade check-grade-bad $(GRADE_PIN_PARTS) $(GRADE_BAD_PARTS)

# every part runs, even after a failure
check-grade: $(GUARD_BUILD)/src.done
	@failed=""; for part in $(GRADE_CHECK_PARTS); do echo "== $$part (release 1.2)"; \
	    $(MAKE) --no-print-directory $(GRADE_CHECKS) $$part || failed="$$failed $$part"; done; \
	for part in $(GRADE_PIN_PARTS); do echo "== $$part (release 1.2)"; \
	    $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL in$$failed"; exit 1; fi; echo "$@: PASS"

# each check that the grade adds, seen to fail on a bad input
check-grade-bad:
	@$(call checks_all,$(GRADE_BAD_PARTS))

# The grade tile's pin order against release 1.0's tile abstract, and the grade top's tiles placed
# by it; the grade top's own pins against release 1.0's top abstract (no level places the top).
GRADE_PINS_tile = $(GRADE_TILE_BUILD)/6_final.pins
GRADE_PINS_top = $(GRADE_TOP_BUILD)/6_final.pins
GRADE_PIN_LEF_tile = $(GRADE_RELEASE_TILE_LEF)
GRADE_PIN_LEF_top = $(GRADE_RELEASE_TOP_LEF)
GRADE_PIN_DEF_tile = $(GRADE_TOP_BUILD)/6_final.def
GRADE_PIN_DEF_top =
grade_pin_check = python3 checks/pin_order_check.py --master feq_$(1) --lef $(GRADE_PIN_LEF_$(1)) \
	$(if $(GRADE_PIN_DEF_$(1)),--def $(GRADE_PIN_DEF_$(1))) --pins $(2)
grade_pin_inputs = $(GRADE_PINS_$(1)) $(GRADE_PIN_LEF_$(1)) $(GRADE_PIN_DEF_$(1))

check-grade-pins-tile check-grade-pins-top: check-grade-pins-%:
	@$(call checks_need,$(call grade_pin_inputs,$*))
	@$(call grade_pin_check,$*,$(GRADE_PINS_$*))

# the same check on a copy of the pin order with the names of its first two pins swapped must fail
check-grade-pins-tile-bad check-grade-pins-top-bad: check-grade-pins-%-bad:
	@$(call checks_need,$(call grade_pin_inputs,$*))
	@mkdir -p $(GRADE_CHECKS_OUT)/pins_$*_bad
	@bad=$(GRADE_CHECKS_OUT)/pins_$*_bad; \
	awk '!/^#/ && ++pin <= 2 { name[pin] = $$NF; line[pin] = $$0; if (pin == 2) { \
	    sub(/[^ ]+$$/, name[2], line[1]); sub(/[^ ]+$$/, name[1], line[2]); print line[1]; print line[2] }; next } { print }' \
	    $(GRADE_PINS_$*) > $$bad/swapped.pins; \
	cmp -s $(GRADE_PINS_$*) $$bad/swapped.pins && { echo "$@: FAIL no pins swapped"; exit 1; }; \
	if $(call grade_pin_check,$*,$$bad/swapped.pins) > $$bad/pin_order_check.log 2>&1; then \
	    echo "$@: FAIL the pin order check passed two swapped pins"; exit 1; fi; \
	grep -E "^FAIL" $$bad/pin_order_check.log | head -4; echo "$@: PASS, the pin order check caught the swapped pins"

# the spare cell check on hand-made layouts: a full mix must pass, a missing kind and a short count fail
check-grade-spares-cases:
	@python3 checks/spares_cases.py --out $(GRADE_CHECKS_OUT)/spares_cases

# the scan chain trace with spares set apart must fail when a spare flop is on a chain: the grade
# tile's netlist with its first scan flop renamed as a spare
check-grade-scan-spares-bad:
	@$(call checks_need,$(GRADE_TILE_BUILD)/6_final.v)
	@mkdir -p $(GRADE_CHECKS_OUT)/scan_spares_bad
	@bad=$(GRADE_CHECKS_OUT)/scan_spares_bad; \
	awk '!renamed && $$1 ~ /^SDF/ { $$2 = "spare_on_chain"; renamed = 1 } { print }' $(GRADE_TILE_BUILD)/6_final.v > $$bad/feq_tile.v; \
	grep -q " spare_on_chain " $$bad/feq_tile.v || { echo "$@: FAIL no scan flop renamed"; exit 1; }; \
	if python3 checks/scan_chains.py --spares --top feq_tile $(CHECKS_MODELS) $$bad/feq_tile.v > $$bad/scan_chains.log 2>&1; then \
	    echo "$@: FAIL the chain trace passed a spare flop on a chain"; exit 1; fi; \
	grep -E "spare|FAIL" $$bad/scan_chains.log; echo "$@: PASS, the chain trace caught the spare flop on a chain"

# Where the grade top's port budgets count from, in sign-off's model of the top (its netlist with the
# tile's Liberty view: the mean over the top's registers) and in the flat check's (every tile linked:
# the mean over top and tile registers), and the worst slack of each port-fed cone of review G1 in
# each, setup at SS and hold at FF (make grade-port-reference). A measurement for the physical plan,
# from which the top's last repair's port margins are derived; it fails when a figure can't be read.
GRADE_PORTREF_OUT = $(GRADE_CHECKS_OUT)/port_reference
GRADE_PORTREF_INPUTS = $(GRADE_TOP_BUILD)/6_final.v $(GRADE_TILE_BUILD)/6_final.v constraints/feq_top_1125.sdc \
	$(foreach corner,SS FF,$(GRADE_TOP_BUILD)/6_final_$(corner).spef $(GRADE_TILE_BUILD)/6_final_$(corner).spef) \
	$(GRADE_TILE_BUILD)/views/feq_tile_ss.lib $(GRADE_TILE_BUILD)/views/feq_tile_ff.lib
# the reference register of the top's last repair, from its log
GRADE_PORTREF_PINS = $(shell sed -n 's/^eco: reference \([^,]*\),.*/\1/p' $(GRADE_TOP_BUILD)/logs/6_final.log 2>/dev/null)

.PHONY: grade-port-reference
grade-port-reference:
	@$(call checks_need,$(GRADE_PORTREF_INPUTS))
	@test -n '$(GRADE_PORTREF_PINS)' || { echo "grade-port-reference: FAIL no repair reference in $(GRADE_TOP_BUILD)/logs/6_final.log"; exit 1; }
	@mkdir -p $(GRADE_PORTREF_OUT)
	@status=0; for model in top flat; do for corner in SS FF; do \
	    log=$(GRADE_PORTREF_OUT)/$${model}_$$corner.log; \
	    libs="$(call checks_libs,SS)"; tile_lib=$(GRADE_TILE_BUILD)/views/feq_tile_ss.lib; \
	    [ $$corner = FF ] && { libs="$(call checks_libs,FF)"; tile_lib=$(GRADE_TILE_BUILD)/views/feq_tile_ff.lib; }; \
	    PORTREF_PINS='$(GRADE_PORTREF_PINS)' PORTREF_MODEL=$$model PORTREF_CORNER=$$corner PORTREF_LIBS="$$libs" PORTREF_TILE_LIB=$$tile_lib \
	    PORTREF_SDC=constraints/feq_top_1125.sdc PORTREF_TABLE=checks/path_class_table.tcl \
	    PORTREF_TOP_NETLIST=$(GRADE_TOP_BUILD)/6_final.v PORTREF_TILE_NETLIST=$(GRADE_TILE_BUILD)/6_final.v \
	    PORTREF_TOP_SPEF=$(GRADE_TOP_BUILD)/6_final_$$corner.spef PORTREF_TILE_SPEF=$(GRADE_TILE_BUILD)/6_final_$$corner.spef \
	    $(CHECKS_PNR) checks/port_reference.tcl > $$log 2>&1 || status=1; \
	    grep -E "^portref " $$log; \
	    grep -qE "^portref $$corner $$model (done|FAIL)" $$log || { echo "portref $$corner $$model: no verdict, see $$log"; status=1; }; \
	done; done; \
	if [ $$status = 0 ]; then echo "grade-port-reference: done"; else echo "grade-port-reference: FAIL"; exit 1; fi
