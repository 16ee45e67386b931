# release 1.4, the register access repair: an ECO of the two delivered tops, release 1.1's top at
# 1.0 GHz (on its routed ECO layout) and release 1.3's top at 888 ps (on its routed ECO layout).
# The released sources stay as they are. The patches in eco/access apply to copies of both tops'
# patched sources, and those in eco/access/1000 and eco/access/888 to one of them only:
#   build/eco/access/src_1000: release 1.1's patched sources (build/eco/guard/src)
#   build/eco/access/src_888:  release 1.3's patched sources (build/eco/armed/src)
ACCESS_DIR := eco/access
ACCESS_BUILD := build/eco/access
ACCESS_GRADES = 1000 888
ACCESS_BASE_1000 = $(GUARD_BUILD)
ACCESS_BASE_888 = $(ARMED_BUILD)
ACCESS_PATCHES = $(sort $(wildcard $(ACCESS_DIR)/*.patch))
access_patches = $(ACCESS_PATCHES) $(sort $(wildcard $(ACCESS_DIR)/$(1)/*.patch))
access_src = $(ACCESS_BUILD)/src_$(1)
ACCESS_RTL_1000 = $(patsubst $(GUARD_SRC)/%,$(call access_src,1000)/%,$(GUARD_RTL))
ACCESS_RTL_ALL_1000 = $(patsubst $(GUARD_SRC)/%,$(call access_src,1000)/%,$(GUARD_RTL_ALL))
ACCESS_RTL_888 = $(patsubst $(GUARD_SRC)/%,$(call access_src,888)/%,$(GUARD_RTL))
ACCESS_RTL_ALL_888 = $(patsubst $(GUARD_SRC)/%,$(call access_src,888)/%,$(GUARD_RTL_ALL))

.PHONY: access-sources access-synth access-synth-1000 access-synth-888
.SECONDARY: $(foreach grade,$(ACCESS_GRADES),$(ACCESS_BUILD)/src_$(grade).stamp)

access-sources: $(foreach grade,$(ACCESS_GRADES),$(ACCESS_BUILD)/src_$(grade).done)

$(ACCESS_BUILD)/src_%.stamp: FORCE
	@mkdir -p $(ACCESS_BUILD)
	@$(STAMP) $@ $(call access_patches,$*) $(ACCESS_DIR)/eco.mk --

# a patch that does not apply cleanly fails the target and leaves no copy; one patch serves both
# copies, so a hunk may apply at another line (an offset), but never with fuzz (-F 0)
$(ACCESS_BUILD)/src_%.done: $(ACCESS_BUILD)/src_%.stamp $(GUARD_BUILD)/src.done $(ARMED_BUILD)/src.done
	@rm -rf $(call access_src,$*) $@
	@mkdir -p $(call access_src,$*)
	@cp -r $(ACCESS_BASE_$*)/src/. $(call access_src,$*)
	@for patch in $(call access_patches,$*); do \
	    patch -s -p1 -N -F 0 --no-backup-if-mismatch -d $(call access_src,$*) < $$patch || { echo "access: FAIL $$patch does not apply to the $* sources"; rm -rf $(call access_src,$*); exit 1; }; \
	    echo "access: applied $$patch to the $* sources"; \
	done
	@find $(call access_src,$*) -name '*.orig' -o -name '*.rej' | grep . && { echo "access: FAIL patch left fuzz"; exit 1; } || true
	@touch $@

# the patched RTL through each top's synthesis: the reference of each ECO's equivalence
access-synth: access-synth-1000 access-synth-888
access-synth-1000: $(ACCESS_BUILD)/src_1000.done
	$(MAKE) --no-print-directory DESIGN=feq_top BUILD=$(ACCESS_BUILD)/synth_1000 VERILOG_FILES="$(ACCESS_RTL_1000)" synth
access-synth-888: $(ACCESS_BUILD)/src_888.done
	$(MAKE) --no-print-directory DESIGN=feq_top GRADE=1125 BUILD=$(ACCESS_BUILD)/synth_888 VERILOG_FILES="$(ACCESS_RTL_888)" synth

-include $(ACCESS_DIR)/layout.mk
-include $(ACCESS_DIR)/formal.mk
-include $(ACCESS_DIR)/checks.mk
