# layout of the register access repair on release 1.3's routed top at 888 ps, with the armed ECO's
# splice and finish steps
.PHONY: access-layout-888 access-layout-888-files
ACCESS_888_BUILD = $(ACCESS_BUILD)/layout_888
ACCESS_888_START = $(ARMED_BUILD)/6_final
ACCESS_888_SPEF = $(foreach corner,SS TT FF,$(ACCESS_888_BUILD)/6_final_$(corner).spef)

# the grade top's settings and libraries come with DESIGN=feq_top GRADE=1125, while every output stays in ACCESS_888_BUILD
access-layout-888:
	$(MAKE) --no-print-directory DESIGN=feq_top GRADE=1125 THREADS=4 access-layout-888-files

access-layout-888-files: $(ACCESS_888_BUILD)/6_final.gds $(ACCESS_888_SPEF) $(ACCESS_888_BUILD)/6_final.pins

# the start layout has no rule here, so neither the grade's nor the armed ECO's rules run from this one
$(ACCESS_888_BUILD)/layout.stamp: FORCE
	@mkdir -p $(ACCESS_888_BUILD)/logs $(ACCESS_888_BUILD)/reports
	@$(STAMP) $@ $(ACCESS_888_START).def $(ACCESS_DIR)/eco_888.tcl $(ARMED_DIR)/splice.py $(ARMED_DIR)/finish.tcl $(STAGE_LIB) \
	    $(MACRO_LEFS) $(SS_MACRO_LIBS) $(FF_MACRO_LIBS) -- $(THREADS)

$(ACCESS_888_BUILD)/6_final.odb: $(ACCESS_888_BUILD)/layout.stamp
	BUILD=$(ACCESS_888_BUILD) ACCESS_START_DEF=$(ACCESS_888_START).def $(PNR) $(ACCESS_DIR)/eco_888.tcl > $(ACCESS_888_BUILD)/logs/eco.log 2>&1 || \
	    (tail -30 $(ACCESS_888_BUILD)/logs/eco.log; exit 1)
	python3 $(ARMED_DIR)/splice.py --start $(ACCESS_888_START).def --routed $(ACCESS_888_BUILD)/access_scratch.def \
	    --nets $(ACCESS_888_BUILD)/access_changed_nets.txt --tech-lef $(TECH_LEF) --out $(ACCESS_888_BUILD)/6_final.def \
	    > $(ACCESS_888_BUILD)/logs/splice.log 2>&1 || (tail -30 $(ACCESS_888_BUILD)/logs/splice.log; exit 1)
	BUILD=$(ACCESS_888_BUILD) $(PNR) $(ARMED_DIR)/finish.tcl > $(ACCESS_888_BUILD)/logs/6_final.log 2>&1 || \
	    (tail -30 $(ACCESS_888_BUILD)/logs/6_final.log; exit 1)

$(ACCESS_888_BUILD)/6_final_%.spef: $(ACCESS_888_BUILD)/6_final.odb $(FLOW_LIB)/spef.tcl
	BUILD=$(ACCESS_888_BUILD) CORNER=$* SPEF_RULES=$(RCX_RULES_$*) SPEF_FILE=$@ $(PNR) $(FLOW_LIB)/spef.tcl > $(ACCESS_888_BUILD)/logs/spef_$*.log 2>&1 || \
	    (tail -20 $(ACCESS_888_BUILD)/logs/spef_$*.log; exit 1)
	@nets=$$(grep -c '^\*D_NET' $@); [ $$nets -gt 0 ] || { echo "spef: no net in $@"; exit 1; }; echo "$@: $$nets nets"

$(ACCESS_888_BUILD)/6_final.pins: $(ACCESS_888_BUILD)/6_final.odb $(FLOW_LIB)/pin_order.py
	python3 $(FLOW_LIB)/pin_order.py --out $@ $(ACCESS_888_BUILD)/6_final.def

$(ACCESS_888_BUILD)/6_final.gds: $(ACCESS_888_BUILD)/6_final.odb $(FLOW_LIB)/gds.py $(MACRO_GDS)
	GDS_EMPTY_CELLS="$(GDS_EMPTY_CELLS)" $(PYTHON_EXE) $(FLOW_LIB)/gds.py $(ACCESS_888_BUILD)/6_final.def $@ $(MACRO_GDS) \
	    > $(ACCESS_888_BUILD)/logs/6_final_gds.log 2>&1 || (tail -20 $(ACCESS_888_BUILD)/logs/6_final_gds.log; exit 1)

# hand-off: the grade top's files from this layout, the changed masks and the spares used; the
# abstract and pin order must equal the grade top's, whose pins the ECO keeps
ACCESS_888_VIEWS = $(ACCESS_888_BUILD)/views
ACCESS_888_HANDOFF = $(ACCESS_888_BUILD)/handoff
ACCESS_888_VIEW_SDC = $(GRADE_TOP_BUILD)/views/feq_top.sdc
.PHONY: access-handoff-888 access-handoff-888-files

access-handoff-888:
	$(MAKE) --no-print-directory DESIGN=feq_top GRADE=1125 THREADS=4 access-handoff-888-files

$(ACCESS_888_VIEWS)/feq_top.lef $(ACCESS_888_VIEWS)/feq_top_ss.lib &: $(ACCESS_888_BUILD)/6_final.odb $(ACCESS_888_VIEW_SDC) $(FLOW_LIB)/views.tcl
	@mkdir -p $(ACCESS_888_VIEWS)/logs
	BUILD=$(ACCESS_888_BUILD) VIEW_STAGE=6_final CORNER=SS VIEW_DIR=$(ACCESS_888_VIEWS) VIEW_SDC=$(ACCESS_888_VIEW_SDC) \
	    $(PNR) $(FLOW_LIB)/views.tcl > $(ACCESS_888_VIEWS)/logs/views_ss.log 2>&1 || (tail -20 $(ACCESS_888_VIEWS)/logs/views_ss.log; exit 1)

$(ACCESS_888_VIEWS)/feq_top_%.lib: $(ACCESS_888_BUILD)/6_final.odb $(ACCESS_888_VIEW_SDC) $(FLOW_LIB)/views.tcl
	@mkdir -p $(ACCESS_888_VIEWS)/logs
	BUILD=$(ACCESS_888_BUILD) VIEW_STAGE=6_final CORNER=$(call upper,$*) VIEW_DIR=$(ACCESS_888_VIEWS) VIEW_SDC=$(ACCESS_888_VIEW_SDC) \
	    $(PNR) $(FLOW_LIB)/views.tcl > $(ACCESS_888_VIEWS)/logs/views_$*.log 2>&1 || (tail -20 $(ACCESS_888_VIEWS)/logs/views_$*.log; exit 1)

# the changed masks: every layer on which a changed net has a shape before or after the change
$(ACCESS_888_BUILD)/6_final.masks: $(ACCESS_888_BUILD)/6_final.odb
	@awk 'NR > 1 { for (field = 2; field <= 3; field++) { count = split($$field, layers, ","); \
	    for (i = 1; i <= count; i++) if (layers[i] != "-") changed[layers[i]] = 1 } } \
	    END { for (layer in changed) print layer }' $(ACCESS_888_BUILD)/reports/access_layers.rpt | sort -V > $@.layers
	@test -s $@.layers || { echo "access: FAIL no changed layer in $(ACCESS_888_BUILD)/reports/access_layers.rpt"; exit 1; }
	@{ echo "# masks of feq_top release 1.4 at 888 ps that differ from release 1.3: layers with a changed net's shape before or after"; \
	    cat $@.layers; echo "# nets and their layers before and after"; cat $(ACCESS_888_BUILD)/reports/access_layers.rpt; \
	    echo "# spares used: name, master, x and y of the lower left corner in um"; cat $(ACCESS_888_BUILD)/reports/access_spares.rpt; } > $@
	@rm $@.layers

ACCESS_888_HANDOFF_FILES = $(ACCESS_888_BUILD)/6_final.gds:feq_top.gds $(ACCESS_888_VIEWS)/feq_top.lef:feq_top.lef \
	$(foreach corner,ss tt ff,$(ACCESS_888_VIEWS)/feq_top_$(corner).lib:feq_top_$(corner).lib) \
	$(ACCESS_888_BUILD)/6_final.v:feq_top.v \
	$(foreach corner,SS TT FF,$(ACCESS_888_BUILD)/6_final_$(corner).spef:feq_top_$(call lower,$(corner)).spef) \
	$(SDC_FILE):feq_top.sdc $(SHIFT_SDC_FILE):feq_top_shift.sdc $(ACCESS_888_BUILD)/6_final.pins:feq_top.pins \
	$(ACCESS_888_BUILD)/6_final.masks:feq_top.masks
ACCESS_888_HANDOFF_SOURCES = $(foreach pair,$(ACCESS_888_HANDOFF_FILES),$(firstword $(subst :, ,$(pair))))

access-handoff-888-files: $(ACCESS_888_HANDOFF_SOURCES) $(GRADE_TOP_BUILD)/views/feq_top.lef $(GRADE_TOP_BUILD)/6_final.pins
	@mkdir -p $(ACCESS_888_HANDOFF)
	@find $(ACCESS_888_HANDOFF) -maxdepth 1 -type f -delete
	@status=0; for file in $(ACCESS_888_HANDOFF_SOURCES); do \
	    [ -s $$file ] || { echo "access-handoff-888: FAIL $$file is missing or empty"; status=1; }; \
	done; \
	cmp -s $(ACCESS_888_VIEWS)/feq_top.lef $(GRADE_TOP_BUILD)/views/feq_top.lef || { echo "access-handoff-888: FAIL the ECO's LEF differs from the grade top's"; status=1; }; \
	cmp -s $(ACCESS_888_BUILD)/6_final.pins $(GRADE_TOP_BUILD)/6_final.pins || { echo "access-handoff-888: FAIL the ECO's pin order differs from the grade top's"; status=1; }; \
	[ $$status -eq 0 ] || { echo "access-handoff-888: FAIL, nothing handed off to $(ACCESS_888_HANDOFF)"; exit 1; }
	@for pair in $(ACCESS_888_HANDOFF_FILES); do cp $${pair%%:*} $(ACCESS_888_HANDOFF)/$${pair##*:} || exit 1; done
	@cd $(ACCESS_888_HANDOFF) && sha256sum $(foreach pair,$(ACCESS_888_HANDOFF_FILES),$(lastword $(subst :, ,$(pair)))) > feq_top.sha256
	@echo "access-handoff-888: LEF and pin order equal the grade top's; files in $(ACCESS_888_HANDOFF)"
