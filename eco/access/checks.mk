# the project's checks on each ECO's layout, as on the top that it starts from, each into its own folder
ACCESS_CHECKS_1000 = CHECKS_OUT=$(ACCESS_LAYOUT_1000)/checks CHECKS_TOP_BUILD=$(ACCESS_LAYOUT_1000) \
	CHECKS_TOP_RTL="$(ACCESS_RTL_ALL_1000) $(call access_src,1000)/tb/models/fakeram7_256x32.sv" CHECKS_XPROP_STAGES=6_final
ACCESS_CHECKS_888 = CHECKS_OUT=$(ACCESS_888_BUILD)/checks CHECKS_TILE_BUILD=$(GRADE_TILE_BUILD) CHECKS_TOP_BUILD=$(ACCESS_888_BUILD) \
	CHECKS_TOP_RTL="$(ACCESS_RTL_ALL_888) $(call access_src,888)/tb/models/fakeram7_256x32.sv" \
	CHECKS_TILE_VIEW=$(GRADE_TILE_BUILD)/views/feq_tile.lef CHECKS_TILE_VIEWS=$(GRADE_TILE_BUILD)/views \
	$(foreach level,tile top,CHECKS_SDC_$(level)_func=constraints/feq_$(level)_1125.sdc \
	    CHECKS_SDC_$(level)_shift=constraints/feq_$(level)_1125_shift.sdc) \
	CHECKS_TARGETS_OPTIONS=--spares CHECKS_SCAN_OPTIONS=--spares CHECKS_XPROP_STAGES=6_final
ACCESS_CHECK_PARTS_1000 = check-scan-top check-xprop-top_single-rtl check-xprop-top_shared-rtl \
	check-xprop-top_single-6_final check-xprop-top_shared-6_final check-targets check-flat-func check-flat-shift check-exceptions
ACCESS_CHECK_PARTS_888 = $(ACCESS_CHECK_PARTS_1000) check-access-pins-888 check-access-wiring-888

.PHONY: check-access check-access-1000 check-access-888 check-access-pins-888
check-access: check-access-1000 check-access-888

check-access-1000 check-access-888: check-access-%: $(ACCESS_BUILD)/src_%.done
	@failed=""; for part in $(ACCESS_CHECK_PARTS_$*); do echo "== $$part (release 1.4, $*)"; \
	    $(MAKE) --no-print-directory $(ACCESS_CHECKS_$*) $$part || failed="$$failed $$part"; done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL in$$failed"; exit 1; fi; echo "$@: PASS"

# the ECO keeps the grade top's pins, so its pin order must read the same against release 1.0's abstract
check-access-pins-888:
	@$(call checks_need,$(GRADE_PIN_LEF_top) $(ACCESS_888_BUILD)/6_final.pins)
	@python3 checks/pin_order_check.py --master feq_top --lef $(GRADE_PIN_LEF_top) --pins $(ACCESS_888_BUILD)/6_final.pins

# every other net's wiring and the rest of the DEF as release 1.3's, and the shapes of each changed
# net removed and added on each layer, by release 1.3's wiring check
ACCESS_WIRING_888 = python3 $(ARMED_DIR)/wiring.py --start $(ACCESS_888_START).def --final $(ACCESS_888_BUILD)/6_final.def \
	--nets $(ACCESS_888_BUILD)/access_changed_nets.txt --tech-lef $(TECH_LEF)
ACCESS_WIRING_888_INPUTS = $(ACCESS_888_START).def $(ACCESS_888_BUILD)/6_final.def $(ACCESS_888_BUILD)/access_changed_nets.txt $(TECH_LEF)
.PHONY: check-access-wiring-888 check-access-wiring-888-bad
check-access-wiring-888:
	@$(call checks_need,$(ACCESS_WIRING_888_INPUTS))
	@$(ACCESS_WIRING_888) --report $(ACCESS_888_BUILD)/reports/access_shapes.rpt

# the check must fail on a DEF with another net's point moved, and on one with an M5 wire on a changed net
check-access-wiring-888-bad:
	@$(call checks_need,$(ACCESS_WIRING_888_INPUTS))
	@mkdir -p $(ACCESS_888_BUILD)/checks/wiring_bad
	@for how in other frozen; do \
	    expect="other nets differ"; [ $$how = frozen ] && expect="changes shapes on frozen layers"; \
	    out=$$($(ACCESS_WIRING_888) --report $(ACCESS_888_BUILD)/checks/wiring_bad/$$how.rpt --spoil $$how 2>&1); status=$$?; \
	    echo "$$out" | grep -E "spoiled|problem|FAIL|PASS"; \
	    if [ $$status -eq 0 ] || ! echo "$$out" | grep -q "problem: .*$$expect"; then \
	        echo "$@: FAIL the check did not fail with '$$expect' on the DEF spoiled ($$how)"; exit 1; fi; \
	done; echo "$@: PASS, the check failed on both spoiled DEFs"

# each ECO's cells and rewired nets with the logic around them, for the run record
.PHONY: access-picture-1000 access-picture-888
ifeq ($(DESIGN)-$(GRADE),feq_top-)
access-picture-1000:
	@$(call checks_need,$(ACCESS_LAYOUT_1000)/6_final.def $(ACCESS_LAYOUT_1000)/logs/6_final.log)
	@sed -n 's/^access: nets rerouted: //p' $(ACCESS_LAYOUT_1000)/logs/6_final.log | tr ' ' '\n' | grep . > $(ACCESS_LAYOUT_1000)/reports/access_nets.txt
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/feq_top/picture.py marked $(ACCESS_LAYOUT_1000)/6_final.def runs/feq_top_access.png \
	    --lef $(MACRO_LEFS) $(CELL_LEFS) --mark '^access_eco\.' --nets $(ACCESS_LAYOUT_1000)/reports/access_nets.txt \
	    --title "feq_top 1.4 ECO at 1.0 GHz, $(ACCESS_LAYOUT_1000)/6_final.def"
else
access-picture-1000:
	@$(MAKE) --no-print-directory DESIGN=feq_top GRADE= access-picture-1000
endif

ifeq ($(DESIGN)-$(GRADE),feq_top-1125)
access-picture-888:
	@$(call checks_need,$(ACCESS_888_BUILD)/6_final.def $(ACCESS_888_BUILD)/reports/access_spares.rpt $(ACCESS_888_BUILD)/access_changed_nets.txt)
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/feq_top/picture.py marked $(ACCESS_888_BUILD)/6_final.def runs/feq_top_access_1125.png \
	    --lef $(MACRO_LEFS) $(CELL_LEFS) --mark "^($$(awk '{print $$1}' $(ACCESS_888_BUILD)/reports/access_spares.rpt | paste -sd '|'))$$" \
	    --what "spares in use" --nets $(ACCESS_888_BUILD)/access_changed_nets.txt \
	    --title "feq_top 1.4 ECO at 888 ps, $(ACCESS_888_BUILD)/6_final.def"
else
access-picture-888:
	@$(MAKE) --no-print-directory DESIGN=feq_top GRADE=1125 access-picture-888
endif
