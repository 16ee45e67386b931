# the project's checks on the ECO's layout, as on the grade top's, each into its own folder;
# the tile is the grade's
ARMED_CHECKS = CHECKS_OUT=$(ARMED_BUILD)/checks CHECKS_TILE_BUILD=$(GRADE_TILE_BUILD) CHECKS_TOP_BUILD=$(ARMED_BUILD) \
	CHECKS_TOP_RTL="$(ARMED_RTL_ALL) $(ARMED_SRC)/tb/models/fakeram7_256x32.sv" \
	CHECKS_TILE_VIEW=$(GRADE_TILE_BUILD)/views/feq_tile.lef CHECKS_TILE_VIEWS=$(GRADE_TILE_BUILD)/views \
	$(foreach level,tile top,CHECKS_SDC_$(level)_func=constraints/feq_$(level)_1125.sdc \
	    CHECKS_SDC_$(level)_shift=constraints/feq_$(level)_1125_shift.sdc) \
	CHECKS_TARGETS_OPTIONS=--spares CHECKS_SCAN_OPTIONS=--spares CHECKS_XPROP_STAGES=6_final
ARMED_CHECK_PARTS = check-scan-top check-xprop-top_single-rtl check-xprop-top_shared-rtl \
	check-xprop-top_single-6_final check-xprop-top_shared-6_final check-targets check-flat-func check-flat-shift \
	check-exceptions check-armed-pins check-armed-wiring

.PHONY: check-armed check-armed-pins
check-armed: $(ARMED_BUILD)/src.done
	@failed=""; for part in $(ARMED_CHECK_PARTS); do echo "== $$part (release 1.3)"; \
	    $(MAKE) --no-print-directory $(ARMED_CHECKS) $$part || failed="$$failed $$part"; done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL in$$failed"; exit 1; fi; echo "$@: PASS"

# the ECO keeps the grade top's pins, so its pin order must read the same against release 1.0's abstract
# (make armed-layout writes the pin order; a check starts no layout stage)
check-armed-pins:
	@$(call checks_need,$(GRADE_PIN_LEF_top) $(ARMED_BUILD)/6_final.pins)
	@python3 checks/pin_order_check.py --master feq_top --lef $(GRADE_PIN_LEF_top) --pins $(ARMED_BUILD)/6_final.pins

# every other net's wiring and the rest of the DEF as the grade top's, and the shapes of each
# changed net that the change removed and added on each layer (a check of the DEF text, which
# sign-off's frozen check reads only for M5 and above, the base layers and the clock tree)
ARMED_WIRING = python3 $(ARMED_DIR)/wiring.py --start $(ARMED_START).def --final $(ARMED_BUILD)/6_final.def \
	--nets $(ARMED_BUILD)/armed_changed_nets.txt --tech-lef $(TECH_LEF)
.PHONY: check-armed-wiring check-armed-wiring-bad
check-armed-wiring:
	@$(call checks_need,$(ARMED_START).def $(ARMED_BUILD)/6_final.def $(ARMED_BUILD)/armed_changed_nets.txt $(TECH_LEF))
	@$(ARMED_WIRING) --report $(ARMED_BUILD)/reports/armed_shapes.rpt

# the check must fail on a DEF with another net's point moved, and on one with an M5 wire on a changed net
check-armed-wiring-bad:
	@$(call checks_need,$(ARMED_START).def $(ARMED_BUILD)/6_final.def $(ARMED_BUILD)/armed_changed_nets.txt $(TECH_LEF))
	@mkdir -p $(ARMED_BUILD)/checks/wiring_bad
	@for how in other frozen; do \
	    expect="other nets differ"; [ $$how = frozen ] && expect="changes shapes on frozen layers"; \
	    out=$$($(ARMED_WIRING) --report $(ARMED_BUILD)/checks/wiring_bad/$$how.rpt --spoil $$how 2>&1); status=$$?; \
	    echo "$$out" | grep -E "spoiled|problem|FAIL|PASS"; \
	    if [ $$status -eq 0 ] || ! echo "$$out" | grep -q "problem: .*$$expect"; then \
	        echo "$@: FAIL the check did not fail with '$$expect' on the DEF spoiled ($$how)"; exit 1; fi; \
	done; echo "$@: PASS, the check failed on both spoiled DEFs"

# hand-off of the ECO top: the grade top's files from the ECO's layout, the changed masks and the
# spares used; its abstract and pin order must equal the grade top's
ARMED_VIEWS = $(ARMED_BUILD)/views
ARMED_HANDOFF = $(ARMED_BUILD)/handoff
ARMED_VIEW_SDC = $(GRADE_TOP_BUILD)/views/feq_top.sdc
.PHONY: armed-handoff armed-handoff-files

armed-handoff:
	$(MAKE) --no-print-directory DESIGN=feq_top GRADE=1125 THREADS=4 armed-handoff-files

$(ARMED_VIEWS)/feq_top.lef $(ARMED_VIEWS)/feq_top_ss.lib &: $(ARMED_BUILD)/6_final.odb $(ARMED_VIEW_SDC) $(FLOW_LIB)/views.tcl
	@mkdir -p $(ARMED_VIEWS)/logs
	BUILD=$(ARMED_BUILD) VIEW_STAGE=6_final CORNER=SS VIEW_DIR=$(ARMED_VIEWS) VIEW_SDC=$(ARMED_VIEW_SDC) \
	    $(PNR) $(FLOW_LIB)/views.tcl > $(ARMED_VIEWS)/logs/views_ss.log 2>&1 || (tail -20 $(ARMED_VIEWS)/logs/views_ss.log; exit 1)

$(ARMED_VIEWS)/feq_top_%.lib: $(ARMED_BUILD)/6_final.odb $(ARMED_VIEW_SDC) $(FLOW_LIB)/views.tcl
	@mkdir -p $(ARMED_VIEWS)/logs
	BUILD=$(ARMED_BUILD) VIEW_STAGE=6_final CORNER=$(call upper,$*) VIEW_DIR=$(ARMED_VIEWS) VIEW_SDC=$(ARMED_VIEW_SDC) \
	    $(PNR) $(FLOW_LIB)/views.tcl > $(ARMED_VIEWS)/logs/views_$*.log 2>&1 || (tail -20 $(ARMED_VIEWS)/logs/views_$*.log; exit 1)

# the changed masks: every layer on which a changed net has a shape before or after the change
$(ARMED_BUILD)/6_final.masks: $(ARMED_BUILD)/6_final.odb
	@awk 'NR > 1 { for (field = 2; field <= 3; field++) { count = split($$field, layers, ","); \
	    for (i = 1; i <= count; i++) if (layers[i] != "-") changed[layers[i]] = 1 } } \
	    END { for (layer in changed) print layer }' $(ARMED_BUILD)/reports/armed_layers.rpt | sort -V > $@.layers
	@test -s $@.layers || { echo "armed: FAIL no changed layer in $(ARMED_BUILD)/reports/armed_layers.rpt"; exit 1; }
	@{ echo "# masks of feq_top release 1.3 that differ from release 1.2: layers with a changed net's shape before or after"; \
	    cat $@.layers; echo "# nets and their layers before and after"; cat $(ARMED_BUILD)/reports/armed_layers.rpt; \
	    echo "# spares used: name, master, x and y of the lower left corner in um"; cat $(ARMED_BUILD)/reports/armed_spares.rpt; } > $@
	@rm $@.layers

ARMED_HANDOFF_FILES = $(ARMED_BUILD)/6_final.gds:feq_top.gds $(ARMED_VIEWS)/feq_top.lef:feq_top.lef \
	$(foreach corner,ss tt ff,$(ARMED_VIEWS)/feq_top_$(corner).lib:feq_top_$(corner).lib) \
	$(ARMED_BUILD)/6_final.v:feq_top.v \
	$(foreach corner,SS TT FF,$(ARMED_BUILD)/6_final_$(corner).spef:feq_top_$(call lower,$(corner)).spef) \
	$(SDC_FILE):feq_top.sdc $(SHIFT_SDC_FILE):feq_top_shift.sdc $(ARMED_BUILD)/6_final.pins:feq_top.pins \
	$(ARMED_BUILD)/6_final.masks:feq_top.masks
ARMED_HANDOFF_SOURCES = $(foreach pair,$(ARMED_HANDOFF_FILES),$(firstword $(subst :, ,$(pair))))

armed-handoff-files: $(ARMED_HANDOFF_SOURCES) $(GRADE_TOP_BUILD)/views/feq_top.lef $(GRADE_TOP_BUILD)/6_final.pins
	@mkdir -p $(ARMED_HANDOFF)
	@find $(ARMED_HANDOFF) -maxdepth 1 -type f -delete
	@status=0; for file in $(ARMED_HANDOFF_SOURCES); do \
	    [ -s $$file ] || { echo "armed-handoff: FAIL $$file is missing or empty"; status=1; }; \
	done; \
	cmp -s $(ARMED_VIEWS)/feq_top.lef $(GRADE_TOP_BUILD)/views/feq_top.lef || { echo "armed-handoff: FAIL the ECO's LEF differs from the grade top's"; status=1; }; \
	cmp -s $(ARMED_BUILD)/6_final.pins $(GRADE_TOP_BUILD)/6_final.pins || { echo "armed-handoff: FAIL the ECO's pin order differs from the grade top's"; status=1; }; \
	[ $$status -eq 0 ] || { echo "armed-handoff: FAIL, nothing handed off to $(ARMED_HANDOFF)"; exit 1; }
	@for pair in $(ARMED_HANDOFF_FILES); do cp $${pair%%:*} $(ARMED_HANDOFF)/$${pair##*:} || exit 1; done
	@cd $(ARMED_HANDOFF) && sha256sum $(foreach pair,$(ARMED_HANDOFF_FILES),$(lastword $(subst :, ,$(pair)))) > feq_top.sha256
	@echo "armed-handoff: LEF and pin order equal the grade top's; files in $(ARMED_HANDOFF)"

# the spares in use and the rewired nets with the south strip around them, for the run record
.PHONY: armed-picture
ifeq ($(DESIGN)-$(GRADE),feq_top-1125)
armed-picture:
	@$(call checks_need,$(ARMED_BUILD)/6_final.def $(ARMED_BUILD)/reports/armed_spares.rpt $(ARMED_BUILD)/armed_changed_nets.txt)
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/feq_top/picture.py marked $(ARMED_BUILD)/6_final.def runs/feq_top_armed.png \
	    --lef $(MACRO_LEFS) $(CELL_LEFS) --mark "^($$(awk '{print $$1}' $(ARMED_BUILD)/reports/armed_spares.rpt | paste -sd '|'))$$" \
	    --what "spares in use" --nets $(ARMED_BUILD)/armed_changed_nets.txt \
	    --title "feq_top 1.3 ECO, $(ARMED_BUILD)/6_final.def"
else
armed-picture:
	@$(MAKE) --no-print-directory DESIGN=feq_top GRADE=1125 armed-picture
endif

# the changed paths of the ECO at 888 ps, in both modes at SS, TT and FF with the extracted
# parasitics, one session each (make armed-paths): a measurement for the run record, which fails
# only when a figure can't be read; sign-off's slack and electrical checks judge the layout
ARMED_PATHS_OUT = $(ARMED_BUILD)/checks/paths
ARMED_PATHS_SPARE_LIST = $(ARMED_BUILD)/reports/armed_spares.rpt
ARMED_PATHS_NET_LIST = $(ARMED_BUILD)/armed_changed_nets.txt
ARMED_PATHS_INPUTS = $(ARMED_BUILD)/6_final.v $(ARMED_PATHS_SPARE_LIST) $(ARMED_PATHS_NET_LIST) \
	$(foreach corner,SS TT FF,$(ARMED_BUILD)/6_final_$(corner).spef \
	    $(GRADE_TILE_BUILD)/views/feq_tile_$(call lower,$(corner)).lib) \
	constraints/feq_top_1125.sdc constraints/feq_top_1125_shift.sdc
.PHONY: armed-paths
armed-paths:
	@$(call checks_need,$(ARMED_PATHS_INPUTS))
	@mkdir -p $(ARMED_PATHS_OUT)
	@status=0; for mode in func shift; do for corner in SS TT FF; do \
	    log=$(ARMED_PATHS_OUT)/$${mode}_$$corner.log; sdc=constraints/feq_top_1125.sdc; \
	    [ $$mode = shift ] && sdc=constraints/feq_top_1125_shift.sdc; \
	    case $$corner in SS) libs="$(call checks_libs,SS)";; TT) libs="$(call checks_libs,TT)";; FF) libs="$(call checks_libs,FF)";; esac; \
	    ARMED_PATHS_CORNER=$$corner ARMED_PATHS_MODE=$$mode ARMED_PATHS_LIBS="$$libs" \
	    ARMED_PATHS_TILE_LIB=$(GRADE_TILE_BUILD)/views/feq_tile_$$(echo $$corner | tr A-Z a-z).lib \
	    ARMED_PATHS_NETLIST=$(ARMED_BUILD)/6_final.v ARMED_PATHS_SDC=$$sdc ARMED_PATHS_SPEF=$(ARMED_BUILD)/6_final_$$corner.spef \
	    ARMED_PATHS_SPARES=$(ARMED_PATHS_SPARE_LIST) ARMED_PATHS_NETS=$(ARMED_PATHS_NET_LIST) \
	    $(CHECKS_PNR) $(ARMED_DIR)/paths.tcl > $$log 2>&1 || status=1; \
	    grep -E "^armed-paths " $$log; \
	    grep -qE "^armed-paths $$corner $$mode (done|FAIL)" $$log || { echo "armed-paths $$corner $$mode: no verdict, see $$log"; status=1; }; \
	done; done; \
	if [ $$status = 0 ]; then echo "armed-paths: done"; else echo "armed-paths: FAIL"; exit 1; fi
