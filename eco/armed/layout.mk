# layout of the armed guard: the routed grade top with the metal-only change of eco.tcl
.PHONY: armed-layout armed-layout-files
ARMED_START = build/feq_top_1125/6_final
ARMED_SPEF = $(foreach corner,SS TT FF,$(ARMED_BUILD)/6_final_$(corner).spef)

# the grade top's settings and libraries come with DESIGN=feq_top GRADE=1125, while every output stays in ARMED_BUILD
armed-layout:
	$(MAKE) --no-print-directory DESIGN=feq_top GRADE=1125 THREADS=4 armed-layout-files

armed-layout-files: $(ARMED_BUILD)/6_final.gds $(ARMED_SPEF) $(ARMED_BUILD)/6_final.pins

# the start layout has no rule here, so the grade's own stage rules never run from this one
$(ARMED_BUILD)/layout.stamp: FORCE
	@mkdir -p $(ARMED_BUILD)/logs $(ARMED_BUILD)/reports
	@$(STAMP) $@ $(ARMED_START).def $(ARMED_DIR)/eco.tcl $(ARMED_DIR)/splice.py $(ARMED_DIR)/finish.tcl $(STAGE_LIB) \
	    $(MACRO_LEFS) $(SS_MACRO_LIBS) $(FF_MACRO_LIBS) -- $(THREADS)

# the scratch session routes the changed nets, the splice takes their wiring into the start DEF,
# and the finish session saves the database and times it
$(ARMED_BUILD)/6_final.odb: $(ARMED_BUILD)/layout.stamp
	BUILD=$(ARMED_BUILD) ARMED_START_DEF=$(ARMED_START).def $(PNR) $(ARMED_DIR)/eco.tcl > $(ARMED_BUILD)/logs/eco.log 2>&1 || \
	    (tail -30 $(ARMED_BUILD)/logs/eco.log; exit 1)
	python3 $(ARMED_DIR)/splice.py --start $(ARMED_START).def --routed $(ARMED_BUILD)/armed_scratch.def \
	    --nets $(ARMED_BUILD)/armed_changed_nets.txt --tech-lef $(TECH_LEF) --out $(ARMED_BUILD)/6_final.def > $(ARMED_BUILD)/logs/splice.log 2>&1 || \
	    (tail -30 $(ARMED_BUILD)/logs/splice.log; exit 1)
	BUILD=$(ARMED_BUILD) $(PNR) $(ARMED_DIR)/finish.tcl > $(ARMED_BUILD)/logs/6_final.log 2>&1 || \
	    (tail -30 $(ARMED_BUILD)/logs/6_final.log; exit 1)

$(ARMED_BUILD)/6_final_%.spef: $(ARMED_BUILD)/6_final.odb $(FLOW_LIB)/spef.tcl
	BUILD=$(ARMED_BUILD) CORNER=$* SPEF_RULES=$(RCX_RULES_$*) SPEF_FILE=$@ $(PNR) $(FLOW_LIB)/spef.tcl > $(ARMED_BUILD)/logs/spef_$*.log 2>&1 || \
	    (tail -20 $(ARMED_BUILD)/logs/spef_$*.log; exit 1)
	@nets=$$(grep -c '^\*D_NET' $@); [ $$nets -gt 0 ] || { echo "spef: no net in $@"; exit 1; }; echo "$@: $$nets nets"

$(ARMED_BUILD)/6_final.pins: $(ARMED_BUILD)/6_final.odb $(FLOW_LIB)/pin_order.py
	python3 $(FLOW_LIB)/pin_order.py --out $@ $(ARMED_BUILD)/6_final.def

$(ARMED_BUILD)/6_final.gds: $(ARMED_BUILD)/6_final.odb $(FLOW_LIB)/gds.py $(MACRO_GDS)
	GDS_EMPTY_CELLS="$(GDS_EMPTY_CELLS)" $(PYTHON_EXE) $(FLOW_LIB)/gds.py $(ARMED_BUILD)/6_final.def $@ $(MACRO_GDS) \
	    > $(ARMED_BUILD)/logs/6_final_gds.log 2>&1 || (tail -20 $(ARMED_BUILD)/logs/6_final_gds.log; exit 1)
