DESIGN ?= feq_tile
THREADS ?= 4
# GRADE=1125 builds release 1.2's 1.125 GHz grade of the design, from its own settings
# (flow/DESIGN/grade_1125.mk) into its own folder, beside the released levels
GRADE ?=
LEVEL := $(DESIGN)$(if $(GRADE),_$(GRADE))

BUILD := build/$(LEVEL)
FLOW_LIB := flow/lib
BLOCK_DIR := flow/$(DESIGN)
# spare cells: only a grade's settings name a plan (release 1.2), so the releases get none
SPARE_PLAN :=

include $(FLOW_LIB)/asap7.mk
include $(BLOCK_DIR)/config.mk
ifneq ($(GRADE),)
include $(BLOCK_DIR)/grade_$(GRADE).mk
endif
include tools/tools.mk

export DESIGN THREADS BUILD FLOW_LIB BLOCK_DIR TOP VERILOG_FILES
export PLATFORM_DIR TECH_LEF CELL_LEFS SS_LIBS TT_LIBS FF_LIBS
export RC_TCL RCX_RULES TRACKS_TCL TAP_CELL TAP_DISTANCE DONT_USE FILL_CELLS
export SDC_FILE SHIFT_SDC_FILE VT SPARE_PLAN
# a grade's placement regions and last repair on the routed design, none in the releases
REGIONS_TCL ?=
ECO_TCL ?=
export REGIONS_TCL ECO_TCL
export QT_QPA_PLATFORM := offscreen

# pictures and checks read DEF in stock OpenROAD
OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)

STAMP := $(FLOW_LIB)/stamp.sh
STAGE_LIB := $(FLOW_LIB)/setup.tcl $(BLOCK_DIR)/setup.tcl $(SDC_FILE)

.PHONY: test signoff signoff-level synth floorplan global place cts route finish gds views pictures record-picture floorplan-picture record-floorplan-picture clock-report check check-bad equiv early ci ci-tile clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global: $(BUILD)/3_1_global.odb
place: $(BUILD)/3_2_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
finish: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
gds: $(BUILD)/6_final.gds

# stage stamps hold the hash of every input, so a stage reruns only when one of them changes
$(BUILD)/%.stamp: FORCE
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@$(STAMP) $@ $(STAMP_INPUTS_$*) -- $(STAMP_VARS_$*)

STAMP_INPUTS_1_synth = $(VERILOG_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) $(MACRO_LIBS)
STAMP_VARS_1_synth = $(TOP) $(VERILOG_FILES) $(SS_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE) $(THREADS)
$(BUILD)/1_synth.stamp: $(VERILOG_FILES)
$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	$(SYNTH) > $(BUILD)/logs/1_synth.log 2>&1 || (tail -30 $(BUILD)/logs/1_synth.log; exit 1)

STAMP_INPUTS_2_floorplan = $(BUILD)/1_synth.v $(STAGE_LIB) $(FLOW_LIB)/floorplan.tcl $(FLOW_LIB)/scan_swap.tcl \
	$(BLOCK_DIR)/floorplan.tcl $(wildcard $(BLOCK_DIR)/pins.tcl $(BLOCK_DIR)/pin_plan.tcl $(BLOCK_DIR)/power.tcl) $(REGIONS_TCL)
STAMP_VARS_2_floorplan = $(FLOORPLAN_VARS)
$(BUILD)/2_floorplan.stamp: $(BUILD)/1_synth.v
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	$(PNR) $(FLOW_LIB)/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1 || (tail -30 $(BUILD)/logs/2_floorplan.log; exit 1)

STAMP_INPUTS_3_1_global = $(BUILD)/2_floorplan.odb $(STAGE_LIB) $(FLOW_LIB)/global_place.tcl $(FLOW_LIB)/scan_stitch.tcl \
	$(wildcard $(BLOCK_DIR)/scan_stitch.tcl)
STAMP_VARS_3_1_global = $(PLACE_VARS)
$(BUILD)/3_1_global.stamp: $(BUILD)/2_floorplan.odb
$(BUILD)/3_1_global.odb: $(BUILD)/3_1_global.stamp
	$(PNR) $(FLOW_LIB)/global_place.tcl > $(BUILD)/logs/3_1_global.log 2>&1 || (tail -30 $(BUILD)/logs/3_1_global.log; exit 1)

SPARE_INPUTS = $(if $(SPARE_PLAN),$(FLOW_LIB)/spares.tcl $(SPARE_PLAN))
STAMP_INPUTS_3_2_place = $(BUILD)/3_1_global.odb $(STAGE_LIB) $(FLOW_LIB)/place.tcl $(SPARE_INPUTS)
STAMP_VARS_3_2_place = $(PLACE_VARS)
$(BUILD)/3_2_place.stamp: $(BUILD)/3_1_global.odb
$(BUILD)/3_2_place.odb: $(BUILD)/3_2_place.stamp
	$(PNR) $(FLOW_LIB)/place.tcl > $(BUILD)/logs/3_2_place.log 2>&1 || (tail -30 $(BUILD)/logs/3_2_place.log; exit 1)

STAMP_INPUTS_4_cts = $(BUILD)/3_2_place.odb $(STAGE_LIB) $(FLOW_LIB)/cts.tcl $(BLOCK_DIR)/clock.tcl $(SHIFT_SDC_FILE)
STAMP_VARS_4_cts = $(CTS_VARS)
$(BUILD)/4_cts.stamp: $(BUILD)/3_2_place.odb
$(BUILD)/4_cts.odb: $(BUILD)/4_cts.stamp
	$(PNR) $(FLOW_LIB)/cts.tcl > $(BUILD)/logs/4_cts.log 2>&1 || (tail -30 $(BUILD)/logs/4_cts.log; exit 1)

STAMP_INPUTS_5_route = $(BUILD)/4_cts.odb $(STAGE_LIB) $(FLOW_LIB)/route.tcl
STAMP_VARS_5_route = $(ROUTE_VARS)
$(BUILD)/5_route.stamp: $(BUILD)/4_cts.odb
$(BUILD)/5_route.odb: $(BUILD)/5_route.stamp
	$(PNR) $(FLOW_LIB)/route.tcl > $(BUILD)/logs/5_route.log 2>&1 || (tail -30 $(BUILD)/logs/5_route.log; exit 1)

STAMP_INPUTS_6_final = $(BUILD)/5_route.odb $(STAGE_LIB) $(FLOW_LIB)/finish.tcl $(BLOCK_DIR)/eco.tcl $(ECO_TCL) \
	$(if $(ECO_TCL),$(ROUTED_REPAIR_TCL))
STAMP_VARS_6_final = $(FINISH_VARS)
$(BUILD)/6_final.stamp: $(BUILD)/5_route.odb
$(BUILD)/6_final.odb: $(BUILD)/6_final.stamp
	$(PNR) $(FLOW_LIB)/finish.tcl > $(BUILD)/logs/6_final.log 2>&1 || (tail -30 $(BUILD)/logs/6_final.log; exit 1)

# layout of the final stage with the kit's cells merged in, by KLayout
PYTHON_EXE ?= python3
# a block that places hardened blocks names their streams in MACRO_GDS
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(FLOW_LIB)/gds.py $(MACRO_GDS)
	GDS_EMPTY_CELLS="$(GDS_EMPTY_CELLS)" $(PYTHON_EXE) $(FLOW_LIB)/gds.py $(BUILD)/6_final.def $@ $(MACRO_GDS) \
	    > $(BUILD)/logs/6_final_gds.log 2>&1 || (tail -20 $(BUILD)/logs/6_final_gds.log; exit 1)

# abstract and timing views of a routed block: the top reads the tile's, and the hand-off takes every block's
VIEW_STAGE ?= 6_final
VIEWS := $(BUILD)/views
VIEW_LEF = $(VIEWS)/$(TOP).lef
VIEW_LIB_SS = $(VIEWS)/$(TOP)_ss.lib
VIEW_LIB_TT = $(VIEWS)/$(TOP)_tt.lib
VIEW_LIB_FF = $(VIEWS)/$(TOP)_ff.lib
VIEW_FILES = $(VIEW_LEF) $(VIEW_LIB_SS) $(VIEW_LIB_TT) $(VIEW_LIB_FF)
export VIEW_STAGE
views: $(VIEW_FILES)

$(VIEWS)/$(TOP).sdc: $(SDC_FILE)
	@mkdir -p $(VIEWS)/logs
	sed -e '/^set_driving_cell/d' $< > $@

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_ss.lib &: $(BUILD)/$(VIEW_STAGE).odb $(VIEWS)/$(TOP).sdc $(FLOW_LIB)/views.tcl
	@mkdir -p $(VIEWS)/logs
	CORNER=SS VIEW_DIR=$(VIEWS) VIEW_SDC=$(VIEWS)/$(TOP).sdc $(PNR) $(FLOW_LIB)/views.tcl > $(VIEWS)/logs/views_ss.log 2>&1 || \
	    (tail -20 $(VIEWS)/logs/views_ss.log; exit 1)

$(VIEWS)/$(TOP)_%.lib: $(BUILD)/$(VIEW_STAGE).odb $(VIEWS)/$(TOP).sdc $(FLOW_LIB)/views.tcl
	@mkdir -p $(VIEWS)/logs
	CORNER=$(call upper,$*) VIEW_DIR=$(VIEWS) VIEW_SDC=$(VIEWS)/$(TOP).sdc $(PNR) $(FLOW_LIB)/views.tcl > $(VIEWS)/logs/views_$*.log 2>&1 || \
	    (tail -20 $(VIEWS)/logs/views_$*.log; exit 1)

upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# hand-off of a block: layout, views, netlist, parasitics, both modes' constraints and pin order
# EXTRACT_DIR takes the SPEFs and the pin order, beside the final stage unless given.
EXTRACT_DIR ?= $(BUILD)
SPEF_CORNERS = SS TT FF
SPEF_FILES := $(foreach corner,$(SPEF_CORNERS),$(EXTRACT_DIR)/6_final_$(corner).spef)
PIN_ORDER := $(EXTRACT_DIR)/6_final.pins
HANDOFF := $(BUILD)/handoff
.PHONY: spef pin-order handoff check-pin-order check-pin-order-bad
spef: $(SPEF_FILES)
pin-order: $(PIN_ORDER)

$(EXTRACT_DIR)/6_final_%.spef: $(BUILD)/6_final.odb $(FLOW_LIB)/spef.tcl
	@mkdir -p $(EXTRACT_DIR)/logs
	CORNER=$* SPEF_RULES=$(RCX_RULES_$*) SPEF_FILE=$@ $(PNR) $(FLOW_LIB)/spef.tcl > $(EXTRACT_DIR)/logs/spef_$*.log 2>&1 || \
	    (tail -20 $(EXTRACT_DIR)/logs/spef_$*.log; exit 1)
	@nets=$$(grep -c '^\*D_NET' $@); [ $$nets -gt 0 ] || { echo "spef: no net in $@"; exit 1; }; echo "$@: $$nets nets"

$(PIN_ORDER): $(BUILD)/6_final.odb $(FLOW_LIB)/pin_order.py
	@mkdir -p $(EXTRACT_DIR)
	python3 $(FLOW_LIB)/pin_order.py --out $@ $(BUILD)/6_final.def

# the tile's pin order against its abstract and its placement in the top's final DEF, at either level
PLACED_BLOCK = feq_tile
PLACING_BLOCK = feq_top
PLACED_BUILD = build/$(PLACED_BLOCK)$(if $(GRADE),_$(GRADE))
PLACING_BUILD = build/$(PLACING_BLOCK)$(if $(GRADE),_$(GRADE))
ifeq ($(DESIGN),$(PLACED_BLOCK))
PIN_CHECK_ORDER = $(PIN_ORDER)
PIN_CHECK_LEF = $(VIEW_LEF)
PIN_CHECK_DEF = $(PLACING_BUILD)/6_final.def
PIN_CHECK_INPUTS = $(PIN_CHECK_ORDER) $(PIN_CHECK_LEF) $(PIN_CHECK_DEF)
else
PIN_CHECK_ORDER = $(PLACED_BUILD)/6_final.pins
PIN_CHECK_LEF = $(TILE_VIEWS)/$(PLACED_BLOCK).lef
PIN_CHECK_DEF = $(BUILD)/6_final.def
PIN_CHECK_INPUTS = $(PIN_CHECK_ORDER) $(PIN_CHECK_LEF) $(BUILD)/6_final.odb
$(PIN_CHECK_ORDER): $(PLACED_BUILD)/6_final.odb $(FLOW_LIB)/pin_order.py
	python3 $(FLOW_LIB)/pin_order.py --out $@ $(PLACED_BUILD)/6_final.def
endif
PIN_CHECK = python3 checks/pin_order_check.py --master $(PLACED_BLOCK) --lef $(PIN_CHECK_LEF) --def $(PIN_CHECK_DEF)
check-pin-order: $(PIN_CHECK_INPUTS) checks/pin_order_check.py
	@$(PIN_CHECK) --pins $(PIN_CHECK_ORDER)

# the check must fail on a copy of the pin order with its first two pins swapped
PIN_CHECK_BAD = $(EXTRACT_DIR)/bad
check-pin-order-bad: $(PIN_CHECK_INPUTS) checks/pin_order_check.py
	@mkdir -p $(PIN_CHECK_BAD)
	@awk 'NR == 2 { first = $$0; first_name = $$NF; next } \
	    NR == 3 { second = $$0; sub(/[^ ]+$$/, first_name, second); sub(/[^ ]+$$/, $$NF, first); print first; print second; next } \
	    { print }' $(PIN_CHECK_ORDER) > $(PIN_CHECK_BAD)/pins_swapped.pins
	@diff $(PIN_CHECK_ORDER) $(PIN_CHECK_BAD)/pins_swapped.pins | grep '^[<>]' || { echo "FAIL check-pin-order-bad: no pins swapped"; exit 1; }
	@if $(PIN_CHECK) --pins $(PIN_CHECK_BAD)/pins_swapped.pins > $(PIN_CHECK_BAD)/pin_order_check.log 2>&1; then \
	    echo "FAIL check-pin-order-bad: the pin order check passed two swapped pins"; exit 1; fi
	@grep -E "^FAIL" $(PIN_CHECK_BAD)/pin_order_check.log | head -6 && echo "pass check-pin-order-bad: the pin order check caught the swapped pins"

# each file goes in under the block's name, and a missing or empty one fails the target
HANDOFF_FILES = $(BUILD)/6_final.gds:$(TOP).gds \
	$(VIEW_LEF):$(TOP).lef \
	$(foreach corner,SS TT FF,$(VIEW_LIB_$(corner)):$(TOP)_$(call lower,$(corner)).lib) \
	$(BUILD)/6_final.v:$(TOP).v \
	$(foreach corner,$(SPEF_CORNERS),$(EXTRACT_DIR)/6_final_$(corner).spef:$(TOP)_$(call lower,$(corner)).spef) \
	$(SDC_FILE):$(TOP).sdc $(SHIFT_SDC_FILE):$(TOP)_shift.sdc \
	$(PIN_ORDER):$(TOP).pins
HANDOFF_SOURCES = $(foreach pair,$(HANDOFF_FILES),$(firstword $(subst :, ,$(pair))))
HANDOFF_NAMES = $(foreach pair,$(HANDOFF_FILES),$(lastword $(subst :, ,$(pair))))
# The old set goes before the sources are checked, so that a source failing here leaves no set that looks complete.
handoff: $(HANDOFF_SOURCES) check-pin-order
	@mkdir -p $(HANDOFF)
	@find $(HANDOFF) -maxdepth 1 -type f -delete
	@status=0; for file in $(HANDOFF_SOURCES); do \
	    [ -s $$file ] || { echo "handoff: FAIL $$file is missing or empty"; status=1; }; \
	done; \
	[ $$status -eq 0 ] || { echo "handoff: FAIL, nothing handed off to $(HANDOFF)"; exit 1; }
	@for pair in $(HANDOFF_FILES); do cp $${pair%%:*} $(HANDOFF)/$${pair##*:} || exit 1; done
	@cd $(HANDOFF) && sha256sum $(HANDOFF_NAMES) > $(TOP).sha256 && ls -l $(HANDOFF_NAMES)

# clock insertion and skew of the final stage at each corner
clock-report: $(BUILD)/6_final.odb $(FLOW_LIB)/clock_report.tcl
	@for corner in SS TT FF; do \
	    CORNER=$$corner $(PNR) $(FLOW_LIB)/clock_report.tcl > $(BUILD)/logs/clock_$$corner.log 2>&1 || \
	        { tail -20 $(BUILD)/logs/clock_$$corner.log; exit 1; }; \
	    grep -E "^corner|latency$$|skew$$" $(BUILD)/reports/6_final.clock_$$corner.rpt; \
	done

# pictures from the DEF of each stage
PICTURES := $(BUILD)/pictures
pictures: $(PICTURES)/3_2_place.png
$(PICTURES)/%.png: $(BUILD)/%.odb $(FLOW_LIB)/picture.tcl
	@mkdir -p $(PICTURES)/logs
	PICTURE_DEF=$(BUILD)/$*.def PICTURE=$(abspath $@) $(OPENROAD) $(FLOW_LIB)/picture.tcl > $(PICTURES)/logs/picture_$*.log 2>&1 || \
	    (tail -20 $(PICTURES)/logs/picture_$*.log; exit 1)

# the layout picture of the run records, about 1,000 pixels wide at either level
RECORD_RESOLUTION ?= 0.1
record-picture: $(BUILD)/6_final.odb $(FLOW_LIB)/picture.tcl
	@mkdir -p runs $(PICTURES)/logs
	PICTURE_DEF=$(BUILD)/6_final.def PICTURE=$(abspath runs/$(LEVEL).png) PICTURE_RESOLUTION=$(RECORD_RESOLUTION) \
	    $(OPENROAD) $(FLOW_LIB)/picture.tcl > $(PICTURES)/logs/picture_record.log 2>&1 || (tail -20 $(PICTURES)/logs/picture_record.log; exit 1)

# floorplan of a block with hardened blocks from its final DEF: macros, strips, the logic
# of each strip by register name, pin sides and supply bumps
FLOORPLAN_PICTURE = $(PYTHON_EXE) $(BLOCK_DIR)/picture.py floorplan $(BUILD)/6_final.def $(1) \
	--lef $(MACRO_LEFS) $(CELL_LEFS) --tile $(PLACED_BLOCK) --title "$(TOP) floorplan from $(BUILD)/6_final.def"
floorplan-picture: $(PICTURES)/6_final_floorplan.png
$(PICTURES)/6_final_floorplan.png: $(BUILD)/6_final.odb $(BLOCK_DIR)/picture.py $(FLOW_LIB)/pin_order.py
	@mkdir -p $(PICTURES)
	$(call FLOORPLAN_PICTURE,$@)

record-floorplan-picture: $(BUILD)/6_final.odb $(BLOCK_DIR)/picture.py $(FLOW_LIB)/pin_order.py
	@mkdir -p runs
	$(call FLOORPLAN_PICTURE,runs/$(LEVEL)_floorplan.png)

# checks of a stage: constraints, supplies and macros, then the floorplan and scan plan
CHECK_STAGE ?= 3_1_global
LIMITS_FILE = signoff/$(LEVEL).limits.toml
export LIMITS_FILE
check: $(BUILD)/$(CHECK_STAGE).odb
	@CHECK_DEF=$(BUILD)/$(CHECK_STAGE).def $(OPENROAD) $(FLOW_LIB)/check_stage.tcl > $(BUILD)/logs/check_stage.log 2>&1; \
	    status=$$?; grep -E "^(pass|FAIL|note|check_stage)|macros:" $(BUILD)/logs/check_stage.log; \
	    if grep -E "STA-[0-9]+\].*(not found|does nothing|no valid objects)" $(BUILD)/logs/check_stage.log; then \
	        echo "FAIL constraints: names that match nothing"; exit 1; fi; \
	    echo "pass constraints: every name matches"; exit $$status
	@CHECK_DEF=$(BUILD)/$(CHECK_STAGE).def SYNTH_NETLIST=$(BUILD)/1_synth.v $(OPENROAD) $(FLOW_LIB)/check_floorplan.tcl \
	    > $(BUILD)/logs/check_floorplan.log 2>&1; status=$$?; \
	    grep -E "^(pass|FAIL|note|check_floorplan)" $(BUILD)/logs/check_floorplan.log; exit $$status

# the floorplan check must fail on a copy of the stage with one west pin moved east
check-bad: $(BUILD)/$(CHECK_STAGE).odb
	@mkdir -p $(BUILD)/bad
	@CHECK_DEF=$(BUILD)/$(CHECK_STAGE).def MOVED_PIN=in_valid BAD_DEF=$(BUILD)/bad/pin_moved.def \
	    $(OPENROAD) $(FLOW_LIB)/misplace_pin.tcl > $(BUILD)/logs/check_bad.log 2>&1
	@if CHECK_DEF=$(BUILD)/bad/pin_moved.def SYNTH_NETLIST=$(BUILD)/1_synth.v $(OPENROAD) $(FLOW_LIB)/check_floorplan.tcl \
	    >> $(BUILD)/logs/check_bad.log 2>&1; then echo "FAIL check-bad: the floorplan check passed a moved pin"; exit 1; fi
	@grep -E "^FAIL pins" $(BUILD)/logs/check_bad.log && echo "pass check-bad: the floorplan check caught the moved pin"

# equivalence of the stage's netlist with the RTL, scan held off
equiv: $(BUILD)/$(CHECK_STAGE).odb
	@$(EQUIV_RUN) $(BUILD)/$(CHECK_STAGE).v $(BUILD)/equiv > $(BUILD)/logs/equiv.log 2>&1; \
	    status=$$?; tail -3 $(BUILD)/logs/equiv.log; exit $$status

# sign-off's early checks of the constraints and taps
early: $(BUILD)/$(CHECK_STAGE).odb
	@signoff run signoff/$(LEVEL).toml -j $(THREADS) --out $(BUILD)/signoff_early --early $(BUILD)/$(CHECK_STAGE).def \
	    > $(BUILD)/logs/signoff_early.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|SIGNOFF)|^ +fail" $(BUILD)/logs/signoff_early.log; exit $$status

# the CI run of a block: through global placement, then every check, each run even if one before failed
ci:
	@$(MAKE) --no-print-directory global
	@failed=""; \
	for target in check check-bad equiv early; do \
	    echo "== $$target"; \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: FAIL in$$failed"; exit 1; fi; echo "ci: PASS"

ci-tile:
	@$(MAKE) --no-print-directory DESIGN=feq_tile ci

# the test of every landing: the model, the function checks with mutants at both levels,
# the tile through global placement with its checks, the top's early checks on its netlist,
# the proofs of the register handshake, release 1.1's bench, and the release 1.2 grade's
# configurations, its tile's bench and its tile through global placement with the early checks,
# release 1.3's patched sources with its configuration, and release 1.4's patched sources with the
# model's self-test and both configurations' benches
CI_OUT = build/ci
test:
	python3 model/feq_model.py --selftest
	python3 model/gen_cases.py --check
	python3 model/check_cases.py
	signoff run signoff/feq_tile.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/feq_tile
	signoff run signoff/feq_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/feq_top
	$(MAKE) --no-print-directory ci-tile
	$(MAKE) --no-print-directory DESIGN=feq_tile finish views
	$(MAKE) --no-print-directory DESIGN=feq_top synth
	signoff run signoff/feq_top.toml --early build/feq_top/1_synth.v -j $(THREADS) --out $(CI_OUT)/feq_top_early
	$(MAKE) --no-print-directory check-formal
	$(MAKE) --no-print-directory guard-sources
	signoff run signoff/feq_top_guard.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/feq_top_guard
	signoff run signoff/feq_tile_1125.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/feq_tile_1125
	$(MAKE) --no-print-directory grade-bench-sources
	signoff run signoff/feq_top_1125.toml --only lock,design -j $(THREADS) --out $(CI_OUT)/feq_top_1125
	$(MAKE) --no-print-directory armed-sources
	signoff run signoff/feq_top_armed.toml --only lock,design -j $(THREADS) --out $(CI_OUT)/feq_top_armed
	$(MAKE) --no-print-directory access-sources
	python3 build/eco/access/src_1000/model/feq_model.py --selftest
	python3 build/eco/access/src_888/model/feq_model.py --selftest
	signoff run signoff/feq_top_access.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/feq_top_access
	signoff run signoff/feq_top_access_1125.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/feq_top_access_1125
	$(MAKE) --no-print-directory DESIGN=feq_tile GRADE=1125 global early

# every level from its sources to GDS, the sign-off command at each level, then the project's own
# checks on the final layouts, each check's bad input (seen to fail) last, and the hand-offs; every
# step runs, and the target fails if any failed. Two chains run side by side, each in its own log
# under build/signoff_runs: release 1.0 with its ECO of release 1.1, and the release 1.2 grade with
# its ECO of release 1.3. They share only the patched sources, which are made first.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run
SIGNOFF_ARGS ?=
SIGNOFF_CHAINS = releases grades
signoff:
	@mkdir -p build/signoff_runs
	@$(MAKE) --no-print-directory guard-sources grade-bench-sources armed-sources access-sources || { echo "signoff: FAIL in sources"; exit 1; }
	@for chain in $(SIGNOFF_CHAINS); do \
	    ( $(MAKE) --no-print-directory signoff-$$chain > build/signoff_runs/$$chain.log 2>&1; \
	        echo $$? > build/signoff_runs/$$chain.status ) & \
	done; wait; \
	failed=""; for chain in $(SIGNOFF_CHAINS); do \
	    echo "== chain $$chain (build/signoff_runs/$$chain.log)"; cat build/signoff_runs/$$chain.log; \
	    [ "$$(cat build/signoff_runs/$$chain.status 2>/dev/null)" = 0 ] || failed="$$failed $$chain"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; echo "signoff: PASS"

# signoff_chain BUILDS, LEVELS, CHECKS, HAND-OFFS: every step of one chain in order
signoff_chain = failed=""; \
	for step in $(1); do \
	    $(MAKE) --no-print-directory $$(echo $$step | tr '+' ' ') || failed="$$failed build($$step)"; \
	done; \
	for level in $(2); do \
	    $(MAKE) --no-print-directory signoff-level SIGNOFF_LEVEL=$$level || failed="$$failed signoff($$level)"; \
	done; \
	for check in $(3); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	for step in $(4); do \
	    $(MAKE) --no-print-directory $$(echo $$step | tr '+' ' ') || failed="$$failed handoff($$step)"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL in$$failed"; exit 1; fi; echo "$@: PASS"

.PHONY: signoff-releases signoff-grades
signoff-releases:
	@$(call signoff_chain,DESIGN=feq_tile+finish+views+spef DESIGN=feq_top+finish+views+spef guard-synth guard-layout \
	    access-synth-1000 access-layout-1000,\
	    feq_tile feq_top feq_top_guard feq_top_access,\
	    check-scan check-xprop check-targets check-flat check-exceptions check-formal check-guard check-formal-guard \
	    check-guard-mutants check-access-1000 check-formal-access \
	    check-formal-bad check-formal-guard-bad check-guard-mutants-bad check-formal-access-bad,\
	    DESIGN=feq_tile+handoff DESIGN=feq_top+handoff guard-handoff access-handoff-1000)

signoff-grades:
	@$(call signoff_chain,grade-layout grade-bench-sources armed-synth armed-layout access-synth-888 access-layout-888,\
	    feq_tile_1125 feq_top_1125 feq_top_armed feq_top_access_1125,\
	    check-grade check-grade-bench check-grade-bench-same check-armed check-formal-armed check-armed-mutants \
	    check-access-888 \
	    check-grade-bad check-grade-bench-bad check-formal-armed-bad check-armed-mutants-bad check-armed-wiring-bad \
	    check-access-wiring-888-bad,\
	    DESIGN=feq_tile+GRADE=1125+handoff DESIGN=feq_top+GRADE=1125+handoff armed-handoff access-handoff-888)

# one level's sign-off, which passes only on the verdict SIGNOFF PASS: the command exits 0 on
# SIGNOFF OPEN and PARTIAL too, which are not signed off. Its output is kept in build/signoff_runs.
SIGNOFF_LEVEL ?= $(LEVEL)
signoff-level:
	@mkdir -p build/signoff_runs
	@signoff run signoff/$(SIGNOFF_LEVEL).toml -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff_runs/$(SIGNOFF_LEVEL).log
	@verdict="$$(tail -n 1 build/signoff_runs/$(SIGNOFF_LEVEL).log)"; case "$$verdict" in \
	    "SIGNOFF PASS "*) ;; \
	    *) echo "signoff-level: $(SIGNOFF_LEVEL) is not signed off: $${verdict:-no verdict}"; exit 1;; \
	esac

clean:
	rm -rf $(BUILD)

FORCE:

# project checks: scan shift, unknowns after reset, targets, flat timing and timing exceptions
-include tools/checks.mk
# proofs of the register bank's request handshake
-include checks/formal.mk
# release 1.1: the saturation guard as an ECO of the released top
include eco/guard/eco.mk
# release 1.2: the 1.125 GHz grade
include flow/grade_1125.mk
# release 1.3: the guard armed from reset, a metal-only ECO of the grade top
include eco/armed/eco.mk
# release 1.4: the register access repair, an ECO of the two delivered tops
include eco/access/eco.mk
