# project checks: scan shift, unknowns after reset, targets, flat timing and timing exceptions
# Poppy runs the simulations, laypnr the flat timing and the exceptions
CHECKS_OUT = build/checks
CHECKS_THREADS ?= 2
CHECKS_PYTHON ?= python3
CHECKS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECKS_MODEL_DIR = $(CHECKS_PLATFORM)/verilog/stdcell
CHECKS_MODELS = $(sort $(wildcard $(CHECKS_MODEL_DIR)/asap7sc7p5t_*.v)) $(CHECKS_MODEL_DIR)/empty.v
CHECKS_ALIASES = $(CHECKS_OUT)/cell_aliases.v
CHECKS_SRAM_MODEL = tb/models/fakeram7_256x32.sv
CHECKS_TILE_RTL = rtl/feq_pkg.sv rtl/feq_clock_gate.sv rtl/feq_tile.sv
CHECKS_TOP_RTL = rtl/feq_pkg.sv $(filter-out rtl/feq_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(CHECKS_SRAM_MODEL)

# stage of each level's netlist and layout
CHECKS_TILE_BUILD ?= build/feq_tile
CHECKS_TOP_BUILD ?= build/feq_top
CHECKS_TILE_STAGE ?= 6_final
CHECKS_TOP_STAGE ?= 6_final
CHECKS_TILE_NETLIST ?= $(CHECKS_TILE_BUILD)/$(CHECKS_TILE_STAGE).v
CHECKS_TOP_NETLIST ?= $(CHECKS_TOP_BUILD)/$(CHECKS_TOP_STAGE).v

# the grade adds --spares (spare scan flops set apart, and on no chain)
CHECKS_SCAN_OPTIONS ?=

CHECKS_SIM = poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) -nospecify

# run DIR, the simulation's other words; the log keeps every line, the console the verdicts
checks_sim = cd $(1) && $(CHECKS_SIM) $(2) > sim.log 2>&1; status=$$?; \
	grep -E "^(scan shift|xprop|FATAL|ERROR|error)|passed, " sim.log | head -40; \
	if [ $$status -eq 0 ] && ! grep -qE "(PASS|passed, 0 failed)" sim.log; then echo "$(1): no verdict in sim.log"; status=1; fi; \
	exit $$status

# a missing input fails the check, and no flow stage is started for it
checks_need = for file in $(1); do test -f $$file || { echo "checks: FAIL $$file is missing"; exit 1; }; done

# an aggregate target runs every part, even after a failure
checks_all = failed=""; for part in $(1); do echo "== $$part"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$part || failed="$$failed $$part"; done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL in$$failed"; exit 1; fi; echo "$@: PASS"

.PHONY: check-scan check-scan-tile check-scan-top check-xprop check-targets check-flat

$(CHECKS_ALIASES): checks/cell_aliases.py checks/netlist.py
	@mkdir -p $(CHECKS_OUT)
	@test -n "$(wildcard $(CHECKS_MODEL_DIR)/asap7sc7p5t_*.v)" || { echo "checks: no cell models in $(CHECKS_MODEL_DIR)"; exit 1; }
	$(CHECKS_PYTHON) checks/cell_aliases.py --out $@ $(CHECKS_MODELS)

# scan shift through every chain of each level
check-scan:
	@$(call checks_all,check-scan-tile check-scan-top)

check-scan-tile: $(CHECKS_ALIASES)
	@rm -rf $(CHECKS_OUT)/scan_tile && mkdir -p $(CHECKS_OUT)/scan_tile
	@$(call checks_need,$(CHECKS_TILE_NETLIST))
	@cp $(CHECKS_TILE_NETLIST) $(CHECKS_OUT)/scan_tile/feq_tile.v
	@echo "scan shift: feq_tile from $(CHECKS_TILE_NETLIST)"
	@$(CHECKS_PYTHON) checks/scan_chains.py $(CHECKS_SCAN_OPTIONS) --top feq_tile --svh $(CHECKS_OUT)/scan_tile/chains.svh \
	    --json $(CHECKS_OUT)/scan_tile/chains.json $(CHECKS_MODELS) $(CHECKS_OUT)/scan_tile/feq_tile.v
	@$(call checks_sim,$(CHECKS_OUT)/scan_tile,+incdir+. --top scan_shift_tb \
	    $(abspath $(CHECKS_MODELS) $(CHECKS_ALIASES)) feq_tile.v $(abspath checks/scan_shift_tb.sv))

check-scan-top: $(CHECKS_ALIASES)
	@rm -rf $(CHECKS_OUT)/scan_top && mkdir -p $(CHECKS_OUT)/scan_top
	@$(call checks_need,$(CHECKS_TILE_NETLIST) $(CHECKS_TOP_NETLIST))
	@cp $(CHECKS_TILE_NETLIST) $(CHECKS_OUT)/scan_top/feq_tile.v
	@cp $(CHECKS_TOP_NETLIST) $(CHECKS_OUT)/scan_top/feq_top.v
	@echo "scan shift: feq_top from $(CHECKS_TOP_NETLIST) with the tiles from $(CHECKS_TILE_NETLIST)"
	@$(CHECKS_PYTHON) checks/scan_chains.py $(CHECKS_SCAN_OPTIONS) --top feq_top --svh $(CHECKS_OUT)/scan_top/chains.svh \
	    --json $(CHECKS_OUT)/scan_top/chains.json $(CHECKS_MODELS) $(CHECKS_SRAM_MODEL) \
	    $(CHECKS_OUT)/scan_top/feq_tile.v $(CHECKS_OUT)/scan_top/feq_top.v
	@$(call checks_sim,$(CHECKS_OUT)/scan_top,+incdir+. +define+SCAN_TOP --top scan_shift_tb \
	    $(abspath $(CHECKS_MODELS) $(CHECKS_ALIASES) $(CHECKS_SRAM_MODEL)) feq_tile.v feq_top.v \
	    $(abspath checks/scan_shift_tb.sv))

# no unknown control output after reset, on the RTL and on each stage's netlists
# The top runs twice: as the only subordinate on its bus (HREADY is its own HREADYOUT)
# and beside others, where the bus gives HREADY while no data phase is the top's.
CHECKS_XPROP_STAGES ?= 1_synth 3_2_place 6_final
CHECKS_XPROP_RUNS = $(foreach level,tile top_single top_shared,check-xprop-$(level)-rtl \
	$(foreach stage,$(CHECKS_XPROP_STAGES),check-xprop-$(level)-$(stage)))
CHECKS_XPROP_DEFINES_tile =
CHECKS_XPROP_DEFINES_top_single = +define+XPROP_TOP
CHECKS_XPROP_DEFINES_top_shared = +define+XPROP_TOP +define+XPROP_SHARED_BUS
.PHONY: $(CHECKS_XPROP_RUNS)

check-xprop:
	@$(call checks_all,$(CHECKS_XPROP_RUNS))

check-xprop-tile-rtl check-xprop-top_single-rtl check-xprop-top_shared-rtl: check-xprop-%-rtl: $(CHECKS_ALIASES)
	@rm -rf $(CHECKS_OUT)/xprop_$*_rtl && mkdir -p $(CHECKS_OUT)/xprop_$*_rtl
	@echo "xprop: $* on the RTL"
	@$(call checks_sim,$(CHECKS_OUT)/xprop_$*_rtl,$(CHECKS_XPROP_DEFINES_$*) --top xprop_tb \
	    $(abspath $(CHECKS_MODELS) $(CHECKS_ALIASES) $(if $(filter tile,$*),$(CHECKS_TILE_RTL),$(CHECKS_TOP_RTL)) \
	    checks/xprop_tb.sv))

define checks_xprop_netlist
check-xprop-$(1)-$(2): $$(CHECKS_ALIASES)
	@rm -rf $$(CHECKS_OUT)/xprop_$(1)_$(2) && mkdir -p $$(CHECKS_OUT)/xprop_$(1)_$(2)
	@$$(call checks_need,$$(CHECKS_TILE_BUILD)/$(2).v $(if $(filter tile,$(1)),,$$(CHECKS_TOP_BUILD)/$(2).v))
	@cp $$(CHECKS_TILE_BUILD)/$(2).v $$(CHECKS_OUT)/xprop_$(1)_$(2)/feq_tile.v
	$(if $(filter tile,$(1)),,@cp $$(CHECKS_TOP_BUILD)/$(2).v $$(CHECKS_OUT)/xprop_$(1)_$(2)/feq_top.v)
	@echo "xprop: $(1) on the $(2) netlists"
	@$$(call checks_sim,$$(CHECKS_OUT)/xprop_$(1)_$(2),$$(CHECKS_XPROP_DEFINES_$(1)) --top xprop_tb \
	    $$(abspath $$(CHECKS_MODELS) $$(CHECKS_ALIASES) $$(CHECKS_SRAM_MODEL)) feq_tile.v \
	    $(if $(filter tile,$(1)),,feq_top.v) $$(abspath checks/xprop_tb.sv))
endef
$(foreach level,tile top_single top_shared,$(foreach stage,$(CHECKS_XPROP_STAGES),\
	$(eval $(call checks_xprop_netlist,$(level),$(stage)))))

# targets measured from the layouts: the tile's floorplan, then each level's stage
CHECKS_TILE_VIEW ?= build/feq_tile/views/feq_tile.lef
CHECKS_LEFS = $(sort $(wildcard $(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef)) \
	$(CHECKS_PLATFORM)/lef/fakeram7_256x32.lef
CHECKS_TARGETS_INPUTS = $(CHECKS_TILE_BUILD)/1_synth.v $(CHECKS_TILE_BUILD)/2_floorplan.def $(CHECKS_TILE_BUILD)/$(CHECKS_TILE_STAGE).def \
	$(CHECKS_TOP_BUILD)/$(CHECKS_TOP_STAGE).def $(CHECKS_TILE_NETLIST) $(CHECKS_TOP_NETLIST) $(CHECKS_TILE_VIEW) $(CHECKS_LEFS)
# the grade adds --spares (the spare cells' count and mix at each level)
CHECKS_TARGETS_OPTIONS ?=

check-targets:
	@rm -rf $(CHECKS_OUT)/targets && mkdir -p $(CHECKS_OUT)/targets
	@$(call checks_need,$(CHECKS_TARGETS_INPUTS))
	@echo "targets: tile $(CHECKS_TILE_STAGE), top $(CHECKS_TOP_STAGE), tile view $(CHECKS_TILE_VIEW)"
	@$(CHECKS_PYTHON) checks/scan_chains.py $(CHECKS_SCAN_OPTIONS) --top feq_tile --json $(CHECKS_OUT)/targets/tile_chains.json \
	    $(CHECKS_MODELS) $(CHECKS_TILE_NETLIST) > $(CHECKS_OUT)/targets/chains.log; \
	$(CHECKS_PYTHON) checks/scan_chains.py $(CHECKS_SCAN_OPTIONS) --top feq_top --json $(CHECKS_OUT)/targets/top_chains.json \
	    $(CHECKS_MODELS) $(CHECKS_SRAM_MODEL) $(CHECKS_TILE_NETLIST) $(CHECKS_TOP_NETLIST) >> $(CHECKS_OUT)/targets/chains.log; \
	grep FAIL $(CHECKS_OUT)/targets/chains.log; \
	$(CHECKS_PYTHON) checks/targets.py --lef $(CHECKS_LEFS) --tile-lef $(CHECKS_TILE_VIEW) \
	    --tile-floorplan $(CHECKS_TILE_BUILD)/2_floorplan.def --tile-synth $(CHECKS_TILE_BUILD)/1_synth.v --tile $(CHECKS_TILE_BUILD)/$(CHECKS_TILE_STAGE).def \
	    --top $(CHECKS_TOP_BUILD)/$(CHECKS_TOP_STAGE).def \
	    --tile-chains $(CHECKS_OUT)/targets/tile_chains.json --top-chains $(CHECKS_OUT)/targets/top_chains.json $(CHECKS_TARGETS_OPTIONS)

# constraints of each level and mode
CHECKS_MODES = func shift
CHECKS_SDC_tile_func ?= constraints/feq_tile.sdc
CHECKS_SDC_tile_shift ?= constraints/feq_tile_shift.sdc
CHECKS_SDC_top_func ?= constraints/feq_top.sdc
CHECKS_SDC_top_shift ?= constraints/feq_top_shift.sdc
checks_other_mode = $(if $(filter func,$(1)),shift,func)

# flat timing of the top with every tile, one corner and one mode a session
# A bad input is passed as a copy of the constraints, for example
# make check-flat-func CHECKS_SDC_top_func=PATH.
CHECKS_FLAT_CORNERS = SS FF
CHECKS_VT = LVT RVT SLVT
checks_libs = $(foreach group,INVBUF SIMPLE AO OA SEQ,$(foreach vt,$(CHECKS_VT),\
	$(wildcard $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))) \
	$(CHECKS_PLATFORM)/lib/NLDM/fakeram7_256x32.lib
CHECKS_TILE_SPEF ?= $(CHECKS_TILE_BUILD)/$(CHECKS_TILE_STAGE)_$$corner.spef
CHECKS_TOP_SPEF ?= $(CHECKS_TOP_BUILD)/$(CHECKS_TOP_STAGE)_$$corner.spef
CHECKS_PNR = laypnr -exit -no_init -no_splash -threads $(CHECKS_THREADS)
.PHONY: check-flat-func check-flat-shift check-exceptions

check-flat:
	@$(call checks_all,$(foreach mode,$(CHECKS_MODES),check-flat-$(mode)))

check-flat-func check-flat-shift: check-flat-%:
	@mkdir -p $(CHECKS_OUT)/flat
	@$(call checks_need,$(CHECKS_TILE_NETLIST) $(CHECKS_TOP_NETLIST) $(CHECKS_SDC_top_$*))
	@status=0; for corner in $(CHECKS_FLAT_CORNERS); do \
	    log=$(CHECKS_OUT)/flat/$*_$$corner.log; \
	    libs="$(call checks_libs,SS)"; [ $$corner = FF ] && libs="$(call checks_libs,FF)"; \
	    FLAT_CORNER=$$corner FLAT_MODE=$* FLAT_LIBS="$$libs" FLAT_SDC=$(CHECKS_SDC_top_$*) \
	    FLAT_TILE_NETLIST=$(CHECKS_TILE_NETLIST) FLAT_TOP_NETLIST=$(CHECKS_TOP_NETLIST) \
	    FLAT_TILE_SPEF=$(CHECKS_TILE_SPEF) FLAT_TOP_SPEF=$(CHECKS_TOP_SPEF) \
	    $(CHECKS_PNR) checks/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E "^flat " $$log; \
	    grep -qE "^flat $$corner $*: [0-9]+ failures$$" $$log || { echo "flat $$corner $*: no verdict, see $$log"; status=1; }; \
	done; exit $$status

# exceptions of each level and mode, then their table; the top is timed with the
# tile's Liberty view, as sign-off times it
CHECKS_TILE_VIEWS ?= $(CHECKS_TILE_BUILD)/views
CHECKS_NETLIST_tile = $(CHECKS_TILE_NETLIST)
CHECKS_NETLIST_top = $(CHECKS_TOP_NETLIST)
CHECKS_VIEW_tile =
CHECKS_VIEW_top = $(CHECKS_TILE_VIEWS)/feq_tile_ss.lib

# one level and mode: the level, then the mode
checks_exceptions_run = log=$(CHECKS_OUT)/exceptions/$(1)_$(2).log; \
	EXCEPTIONS_LEVEL=$(1) EXCEPTIONS_MODE=$(2) EXCEPTIONS_OTHER_MODE=$(call checks_other_mode,$(2)) \
	EXCEPTIONS_SDC=$(CHECKS_SDC_$(1)_$(2)) EXCEPTIONS_OTHER_SDC=$(CHECKS_SDC_$(1)_$(call checks_other_mode,$(2))) \
	EXCEPTIONS_LIBS="$(call checks_libs,SS) $(CHECKS_VIEW_$(1))" EXCEPTIONS_NETLIST=$(CHECKS_NETLIST_$(1)) \
	EXCEPTIONS_TOP=feq_$(1) EXCEPTIONS_ROWS=$(CHECKS_OUT)/exceptions/$(1)_$(2).tsv \
	$(CHECKS_PNR) checks/exceptions.tcl > $$log 2>&1 || status=1; \
	grep -E "^(exceptions |    )" $$log; \
	grep -qE "^exceptions $(1) $(2): [0-9]+ failures$$" $$log || { echo "exceptions $(1) $(2): no verdict, see $$log"; status=1; };

check-exceptions:
	@rm -rf $(CHECKS_OUT)/exceptions && mkdir -p $(CHECKS_OUT)/exceptions
	@$(call checks_need,$(CHECKS_TILE_NETLIST) $(CHECKS_TOP_NETLIST) $(CHECKS_VIEW_top) \
	    $(foreach level,tile top,$(foreach mode,$(CHECKS_MODES),$(CHECKS_SDC_$(level)_$(mode)))))
	@status=0; $(foreach level,tile top,$(foreach mode,$(CHECKS_MODES),$(call checks_exceptions_run,$(level),$(mode)))) \
	EXCEPTIONS_TABLE="$(foreach level,tile top,$(foreach mode,$(CHECKS_MODES),$(CHECKS_OUT)/exceptions/$(level)_$(mode).tsv))" \
	    tclsh checks/exceptions.tcl > $(CHECKS_OUT)/exceptions/table.rst || status=1; \
	cat $(CHECKS_OUT)/exceptions/table.rst; \
	if [ $$status -eq 0 ]; then echo "check-exceptions: PASS"; else echo "check-exceptions: FAIL"; fi; exit $$status

# mutants of the saturation guard, judged by the ECO bench
include tools/guard_mutants.mk
# mutants of the guard armed from reset, judged by release 1.3's bench
include tools/armed_mutants.mk
