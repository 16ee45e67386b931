# release 1.2: the 1.125 GHz grade of release 1.1
# make GRADE=1125 DESIGN=... runs a level's stages from its grade settings; the targets here
# build and check both levels.
ifeq ($(GRADE)-$(DESIGN),1125-feq_top)
# the top's sources are release 1.1's patched copy
$(VERILOG_FILES): $(GUARD_BUILD)/src.done
	@test -f $@
endif

.PHONY: grade-layout
grade-layout:
	$(MAKE) --no-print-directory DESIGN=feq_tile GRADE=1125 finish views spef
	$(MAKE) --no-print-directory DESIGN=feq_top GRADE=1125 finish spef

# the project's checks on the grade's layouts
include flow/grade_1125_checks.mk

# slack by path class at each stage (make grade-paths)
include flow/grade_1125_paths.mk
