# layout of the register access repair at 1.0 GHz: release 1.1's routed top with the gate-level patch of eco_1000.tcl
.PHONY: access-layout-1000 access-layout-1000-files
ACCESS_LAYOUT_1000 = $(ACCESS_BUILD)/layout_1000
ACCESS_START_1000 = $(GUARD_BUILD)/6_final.odb
ACCESS_SPEF_1000 = $(foreach corner,SS TT FF,$(ACCESS_LAYOUT_1000)/6_final_$(corner).spef)

# the top's settings and libraries come with DESIGN=feq_top, while every output stays in ACCESS_LAYOUT_1000
access-layout-1000:
	$(MAKE) --no-print-directory DESIGN=feq_top THREADS=4 access-layout-1000-files

access-layout-1000-files: $(ACCESS_LAYOUT_1000)/6_final.gds $(ACCESS_SPEF_1000) $(ACCESS_LAYOUT_1000)/6_final.pins

# the start database has no rule here, so release 1.1's layout never reruns from this one
$(ACCESS_LAYOUT_1000)/layout.stamp: FORCE
	@mkdir -p $(ACCESS_LAYOUT_1000)/logs $(ACCESS_LAYOUT_1000)/reports
	@$(STAMP) $@ $(ACCESS_START_1000) $(ACCESS_DIR)/eco_1000.tcl $(STAGE_LIB) $(MACRO_LEFS) $(SS_MACRO_LIBS) $(FF_MACRO_LIBS) -- \
	    $(FILL_CELLS) $(ROUTE_LAYERS) $(ROUTE_ADJUSTMENT) $(THREADS)

$(ACCESS_LAYOUT_1000)/6_final.odb: $(ACCESS_LAYOUT_1000)/layout.stamp
	BUILD=$(ACCESS_LAYOUT_1000) ACCESS_START=$(ACCESS_START_1000) $(PNR) $(ACCESS_DIR)/eco_1000.tcl > $(ACCESS_LAYOUT_1000)/logs/6_final.log 2>&1 || \
	    (tail -30 $(ACCESS_LAYOUT_1000)/logs/6_final.log; exit 1)

$(ACCESS_LAYOUT_1000)/6_final_%.spef: $(ACCESS_LAYOUT_1000)/6_final.odb $(FLOW_LIB)/spef.tcl
	BUILD=$(ACCESS_LAYOUT_1000) CORNER=$* SPEF_RULES=$(RCX_RULES_$*) SPEF_FILE=$@ $(PNR) $(FLOW_LIB)/spef.tcl > $(ACCESS_LAYOUT_1000)/logs/spef_$*.log 2>&1 || \
	    (tail -20 $(ACCESS_LAYOUT_1000)/logs/spef_$*.log; exit 1)
	@nets=$$(grep -c '^\*D_NET' $@); [ $$nets -gt 0 ] || { echo "spef: no net in $@"; exit 1; }; echo "$@: $$nets nets"

$(ACCESS_LAYOUT_1000)/6_final.gds: $(ACCESS_LAYOUT_1000)/6_final.odb $(FLOW_LIB)/gds.py $(MACRO_GDS)
	GDS_EMPTY_CELLS="$(GDS_EMPTY_CELLS)" $(PYTHON_EXE) $(FLOW_LIB)/gds.py $(ACCESS_LAYOUT_1000)/6_final.def $@ $(MACRO_GDS) \
	    > $(ACCESS_LAYOUT_1000)/logs/6_final_gds.log 2>&1 || (tail -20 $(ACCESS_LAYOUT_1000)/logs/6_final_gds.log; exit 1)

$(ACCESS_LAYOUT_1000)/6_final.pins: $(ACCESS_LAYOUT_1000)/6_final.odb $(FLOW_LIB)/pin_order.py
	python3 $(FLOW_LIB)/pin_order.py --out $@ $(ACCESS_LAYOUT_1000)/6_final.def

# hand-off of the repaired top: the files of release 1.1's hand-off, from this layout; its
# abstract and pin order must equal release 1.0's, since neither ECO moves a pin or the outline
ACCESS_VIEWS_1000 = $(ACCESS_LAYOUT_1000)/views
ACCESS_HANDOFF_1000 = $(ACCESS_LAYOUT_1000)/handoff
.PHONY: access-handoff-1000 access-handoff-1000-files

access-handoff-1000:
	$(MAKE) --no-print-directory DESIGN=feq_top THREADS=4 access-handoff-1000-files

$(ACCESS_VIEWS_1000)/feq_top.lef $(ACCESS_VIEWS_1000)/feq_top_ss.lib &: $(ACCESS_LAYOUT_1000)/6_final.odb build/feq_top/views/feq_top.sdc $(FLOW_LIB)/views.tcl
	@mkdir -p $(ACCESS_VIEWS_1000)/logs
	BUILD=$(ACCESS_LAYOUT_1000) VIEW_STAGE=6_final CORNER=SS VIEW_DIR=$(ACCESS_VIEWS_1000) VIEW_SDC=build/feq_top/views/feq_top.sdc \
	    $(PNR) $(FLOW_LIB)/views.tcl > $(ACCESS_VIEWS_1000)/logs/views_ss.log 2>&1 || (tail -20 $(ACCESS_VIEWS_1000)/logs/views_ss.log; exit 1)

$(ACCESS_VIEWS_1000)/feq_top_%.lib: $(ACCESS_LAYOUT_1000)/6_final.odb build/feq_top/views/feq_top.sdc $(FLOW_LIB)/views.tcl
	@mkdir -p $(ACCESS_VIEWS_1000)/logs
	BUILD=$(ACCESS_LAYOUT_1000) VIEW_STAGE=6_final CORNER=$(call upper,$*) VIEW_DIR=$(ACCESS_VIEWS_1000) VIEW_SDC=build/feq_top/views/feq_top.sdc \
	    $(PNR) $(FLOW_LIB)/views.tcl > $(ACCESS_VIEWS_1000)/logs/views_$*.log 2>&1 || (tail -20 $(ACCESS_VIEWS_1000)/logs/views_$*.log; exit 1)

ACCESS_HANDOFF_FILES_1000 = $(ACCESS_LAYOUT_1000)/6_final.gds:feq_top.gds $(ACCESS_VIEWS_1000)/feq_top.lef:feq_top.lef \
	$(foreach corner,ss tt ff,$(ACCESS_VIEWS_1000)/feq_top_$(corner).lib:feq_top_$(corner).lib) \
	$(ACCESS_LAYOUT_1000)/6_final.v:feq_top.v \
	$(foreach corner,SS TT FF,$(ACCESS_LAYOUT_1000)/6_final_$(corner).spef:feq_top_$(call lower,$(corner)).spef) \
	$(SDC_FILE):feq_top.sdc $(SHIFT_SDC_FILE):feq_top_shift.sdc $(ACCESS_LAYOUT_1000)/6_final.pins:feq_top.pins
ACCESS_HANDOFF_SOURCES_1000 = $(foreach pair,$(ACCESS_HANDOFF_FILES_1000),$(firstword $(subst :, ,$(pair))))

access-handoff-1000-files: $(ACCESS_HANDOFF_SOURCES_1000) build/feq_top/views/feq_top.lef build/feq_top/6_final.pins
	@mkdir -p $(ACCESS_HANDOFF_1000)
	@find $(ACCESS_HANDOFF_1000) -maxdepth 1 -type f -delete
	@status=0; for file in $(ACCESS_HANDOFF_SOURCES_1000); do \
	    [ -s $$file ] || { echo "access-handoff-1000: FAIL $$file is missing or empty"; status=1; }; \
	done; \
	cmp -s $(ACCESS_VIEWS_1000)/feq_top.lef build/feq_top/views/feq_top.lef || { echo "access-handoff-1000: FAIL the ECO's LEF differs from release 1.0's"; status=1; }; \
	cmp -s $(ACCESS_LAYOUT_1000)/6_final.pins build/feq_top/6_final.pins || { echo "access-handoff-1000: FAIL the ECO's pin order differs from release 1.0's"; status=1; }; \
	[ $$status -eq 0 ] || { echo "access-handoff-1000: FAIL, nothing handed off to $(ACCESS_HANDOFF_1000)"; exit 1; }
	@for pair in $(ACCESS_HANDOFF_FILES_1000); do cp $${pair%%:*} $(ACCESS_HANDOFF_1000)/$${pair##*:} || exit 1; done
	@cd $(ACCESS_HANDOFF_1000) && sha256sum $(foreach pair,$(ACCESS_HANDOFF_FILES_1000),$(lastword $(subst :, ,$(pair)))) > feq_top.sha256
	@echo "access-handoff-1000: LEF and pin order equal release 1.0's; files in $(ACCESS_HANDOFF_1000)"
