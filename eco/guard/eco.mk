# release 1.1, the saturation guard: an ECO of the routed feq_top of release 1.0
# The released sources stay as they are. Each patch here applies to a copy under
# build/eco/guard/src, which the ECO's synthesis, bench and checks read.
GUARD_DIR := eco/guard
GUARD_BUILD := build/eco/guard
GUARD_SRC := $(GUARD_BUILD)/src
GUARD_PATCHES = $(sort $(wildcard $(GUARD_DIR)/*.patch))
GUARD_COPIED = $(sort $(wildcard rtl/*.sv tb/*.sv tb/README.rst tb/models/*.sv model/*.py checks/formal/*)) \
	$(sort $(wildcard tests/cases/*/*.hex))
GUARD_RTL = $(GUARD_SRC)/rtl/feq_pkg.sv $(addprefix $(GUARD_SRC)/,$(filter-out rtl/feq_pkg.sv rtl/feq_tile%,$(sort $(wildcard rtl/*.sv))))
GUARD_RTL_ALL = $(GUARD_SRC)/rtl/feq_pkg.sv $(addprefix $(GUARD_SRC)/,$(filter-out rtl/feq_pkg.sv,$(sort $(wildcard rtl/*.sv))))
GUARD_START = build/feq_top/6_final.odb

.PHONY: guard-sources guard-synth

guard-sources: $(GUARD_BUILD)/src.done

$(GUARD_BUILD)/src.stamp: FORCE
	@mkdir -p $(GUARD_BUILD)
	@$(STAMP) $@ $(GUARD_COPIED) $(GUARD_PATCHES) $(GUARD_DIR)/eco.mk --

# a patch that does not apply cleanly fails the target and leaves no copy
$(GUARD_BUILD)/src.done: $(GUARD_BUILD)/src.stamp
	@rm -rf $(GUARD_SRC) $@
	@mkdir -p $(GUARD_SRC)
	@tar cf - $(GUARD_COPIED) | tar xf - -C $(GUARD_SRC)
	@for patch in $(GUARD_PATCHES); do \
	    patch -s -p1 -N -d $(GUARD_SRC) < $$patch || { echo "guard: FAIL $$patch does not apply"; rm -rf $(GUARD_SRC); exit 1; }; \
	    echo "guard: applied $$patch"; \
	done
	@find $(GUARD_SRC) -name '*.orig' -o -name '*.rej' | grep . && { echo "guard: FAIL patch left fuzz"; exit 1; } || true
	@touch $@

# the patched RTL through the release's synthesis script: the reference of the ECO's equivalence
# (a phony target, since the synthesis stage's own rule and stamp decide whether it reruns)
guard-synth: $(GUARD_BUILD)/src.done
	$(MAKE) --no-print-directory DESIGN=feq_top BUILD=$(GUARD_BUILD)/synth VERILOG_FILES="$(GUARD_RTL)" synth

# the project's checks on the ECO's layout, as on release 1.0's, each into its own folder;
# the tile is release 1.0's
GUARD_CHECKS = CHECKS_OUT=$(GUARD_BUILD)/checks CHECKS_TOP_BUILD=$(GUARD_BUILD) \
	CHECKS_TOP_RTL="$(GUARD_RTL_ALL) $(GUARD_SRC)/tb/models/fakeram7_256x32.sv" CHECKS_XPROP_STAGES=6_final
GUARD_CHECK_PARTS = check-scan-top check-xprop-top_single-rtl check-xprop-top_shared-rtl \
	check-xprop-top_single-6_final check-xprop-top_shared-6_final check-targets check-flat-func check-flat-shift check-exceptions
.PHONY: check-guard
check-guard: $(GUARD_BUILD)/src.done
	@failed=""; for part in $(GUARD_CHECK_PARTS); do echo "== $$part (release 1.1)"; \
	    $(MAKE) --no-print-directory $(GUARD_CHECKS) $$part || failed="$$failed $$part"; done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL in$$failed"; exit 1; fi; echo "$@: PASS"
-include $(GUARD_DIR)/layout.mk
-include $(GUARD_DIR)/formal.mk

# the added cells of the ECO with the south strip around them, for the run record
GUARD_MARK = (guard_eco\.|guard_q|tripped_q|update_saturated_q)
.PHONY: guard-picture
# (the top's macro abstracts are named by the top's settings)
ifeq ($(DESIGN),feq_top)
guard-picture:
	@$(call checks_need,$(GUARD_BUILD)/6_final.def)
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/feq_top/picture.py marked $(GUARD_BUILD)/6_final.def runs/feq_top_guard_south.png \
	    --lef $(MACRO_LEFS) $(CELL_LEFS) --mark '$(GUARD_MARK)' --title "feq_top release 1.1 ECO from $(GUARD_BUILD)/6_final.def"
else
guard-picture:
	@$(MAKE) --no-print-directory DESIGN=feq_top guard-picture
endif
