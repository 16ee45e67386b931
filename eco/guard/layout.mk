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
