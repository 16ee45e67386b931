# layout of the saturation guard: the routed release 1.0 top with the gate-level patch of eco.tcl
.PHONY: guard-layout guard-layout-files
GUARD_SPEF = $(foreach corner,SS TT FF,$(GUARD_BUILD)/6_final_$(corner).spef)

# the top's settings and libraries come with DESIGN=feq_top, while every output stays in GUARD_BUILD
guard-layout:
	$(MAKE) --no-print-directory DESIGN=feq_top THREADS=4 guard-layout-files

guard-layout-files: $(GUARD_BUILD)/6_final.gds $(GUARD_SPEF)

# the start database has no rule here, so the release's own stage rules never run from this one
$(GUARD_BUILD)/layout.stamp: FORCE
	@mkdir -p $(GUARD_BUILD)/logs $(GUARD_BUILD)/reports
	@$(STAMP) $@ $(GUARD_START) $(GUARD_DIR)/eco.tcl $(STAGE_LIB) $(MACRO_LEFS) $(SS_MACRO_LIBS) $(FF_MACRO_LIBS) -- $(FILL_CELLS) $(ROUTE_LAYERS) $(ROUTE_ADJUSTMENT) $(THREADS)

$(GUARD_BUILD)/6_final.odb: $(GUARD_BUILD)/layout.stamp
	BUILD=$(GUARD_BUILD) GUARD_START=$(GUARD_START) $(PNR) $(GUARD_DIR)/eco.tcl > $(GUARD_BUILD)/logs/6_final.log 2>&1 || \
	    (tail -30 $(GUARD_BUILD)/logs/6_final.log; exit 1)

$(GUARD_BUILD)/6_final_%.spef: $(GUARD_BUILD)/6_final.odb $(FLOW_LIB)/spef.tcl
	BUILD=$(GUARD_BUILD) CORNER=$* SPEF_RULES=$(RCX_RULES_$*) SPEF_FILE=$@ $(PNR) $(FLOW_LIB)/spef.tcl > $(GUARD_BUILD)/logs/spef_$*.log 2>&1 || \
	    (tail -20 $(GUARD_BUILD)/logs/spef_$*.log; exit 1)
	@nets=$$(grep -c '^\*D_NET' $@); [ $$nets -gt 0 ] || { echo "spef: no net in $@"; exit 1; }; echo "$@: $$nets nets"

$(GUARD_BUILD)/6_final.gds: $(GUARD_BUILD)/6_final.odb $(FLOW_LIB)/gds.py $(MACRO_GDS)
	GDS_EMPTY_CELLS="$(GDS_EMPTY_CELLS)" $(PYTHON_EXE) $(FLOW_LIB)/gds.py $(GUARD_BUILD)/6_final.def $@ $(MACRO_GDS) \
	    > $(GUARD_BUILD)/logs/6_final_gds.log 2>&1 || (tail -20 $(GUARD_BUILD)/logs/6_final_gds.log; exit 1)

# hand-off of the ECO top: the files of the release's hand-off, from the ECO's layout; its
# abstract and pin order must equal the release's, since the ECO keeps pins and outline
GUARD_VIEWS = $(GUARD_BUILD)/views
GUARD_HANDOFF = $(GUARD_BUILD)/handoff
.PHONY: guard-handoff guard-handoff-files

guard-handoff:
	$(MAKE) --no-print-directory DESIGN=feq_top THREADS=4 guard-handoff-files

$(GUARD_VIEWS)/feq_top.lef $(GUARD_VIEWS)/feq_top_ss.lib &: $(GUARD_BUILD)/6_final.odb build/feq_top/views/feq_top.sdc $(FLOW_LIB)/views.tcl
	@mkdir -p $(GUARD_VIEWS)/logs
	BUILD=$(GUARD_BUILD) VIEW_STAGE=6_final CORNER=SS VIEW_DIR=$(GUARD_VIEWS) VIEW_SDC=build/feq_top/views/feq_top.sdc \
	    $(PNR) $(FLOW_LIB)/views.tcl > $(GUARD_VIEWS)/logs/views_ss.log 2>&1 || (tail -20 $(GUARD_VIEWS)/logs/views_ss.log; exit 1)

$(GUARD_VIEWS)/feq_top_%.lib: $(GUARD_BUILD)/6_final.odb build/feq_top/views/feq_top.sdc $(FLOW_LIB)/views.tcl
	@mkdir -p $(GUARD_VIEWS)/logs
	BUILD=$(GUARD_BUILD) VIEW_STAGE=6_final CORNER=$(call upper,$*) VIEW_DIR=$(GUARD_VIEWS) VIEW_SDC=build/feq_top/views/feq_top.sdc \
	    $(PNR) $(FLOW_LIB)/views.tcl > $(GUARD_VIEWS)/logs/views_$*.log 2>&1 || (tail -20 $(GUARD_VIEWS)/logs/views_$*.log; exit 1)

$(GUARD_BUILD)/6_final.pins: $(GUARD_BUILD)/6_final.odb $(FLOW_LIB)/pin_order.py
	python3 $(FLOW_LIB)/pin_order.py --out $@ $(GUARD_BUILD)/6_final.def

GUARD_HANDOFF_FILES = $(GUARD_BUILD)/6_final.gds:feq_top.gds $(GUARD_VIEWS)/feq_top.lef:feq_top.lef \
	$(foreach corner,ss tt ff,$(GUARD_VIEWS)/feq_top_$(corner).lib:feq_top_$(corner).lib) \
	$(GUARD_BUILD)/6_final.v:feq_top.v \
	$(foreach corner,SS TT FF,$(GUARD_BUILD)/6_final_$(corner).spef:feq_top_$(call lower,$(corner)).spef) \
	$(SDC_FILE):feq_top.sdc $(SHIFT_SDC_FILE):feq_top_shift.sdc $(GUARD_BUILD)/6_final.pins:feq_top.pins
GUARD_HANDOFF_SOURCES = $(foreach pair,$(GUARD_HANDOFF_FILES),$(firstword $(subst :, ,$(pair))))

guard-handoff-files: $(GUARD_HANDOFF_SOURCES) build/feq_top/views/feq_top.lef build/feq_top/6_final.pins
	@mkdir -p $(GUARD_HANDOFF)
	@find $(GUARD_HANDOFF) -maxdepth 1 -type f -delete
	@status=0; for file in $(GUARD_HANDOFF_SOURCES); do \
	    [ -s $$file ] || { echo "guard-handoff: FAIL $$file is missing or empty"; status=1; }; \
	done; \
	cmp -s $(GUARD_VIEWS)/feq_top.lef build/feq_top/views/feq_top.lef || { echo "guard-handoff: FAIL the ECO's LEF differs from release 1.0's"; status=1; }; \
	cmp -s $(GUARD_BUILD)/6_final.pins build/feq_top/6_final.pins || { echo "guard-handoff: FAIL the ECO's pin order differs from release 1.0's"; status=1; }; \
	[ $$status -eq 0 ] || { echo "guard-handoff: FAIL, nothing handed off to $(GUARD_HANDOFF)"; exit 1; }
	@for pair in $(GUARD_HANDOFF_FILES); do cp $${pair%%:*} $(GUARD_HANDOFF)/$${pair##*:} || exit 1; done
	@cd $(GUARD_HANDOFF) && sha256sum $(foreach pair,$(GUARD_HANDOFF_FILES),$(lastword $(subst :, ,$(pair)))) > feq_top.sha256
	@echo "guard-handoff: LEF and pin order equal release 1.0's; files in $(GUARD_HANDOFF)"
