# release 1.2: the 1.125 GHz grade of release 1.1
# make GRADE=1125 DESIGN=... runs a level's stages from its grade settings; the targets here
# build and check both levels.
ifeq ($(GRADE)-$(DESIGN),1125-feq_top)
# the top's sources are release 1.1's patched copy
$(VERILOG_FILES): $(GUARD_BUILD)/src.done
	@test -f $@
endif

.PHONY: grade-layout
# the pin orders too, which the grade's pin checks read before the hand-off
grade-layout:
	$(MAKE) --no-print-directory DESIGN=feq_tile GRADE=1125 finish views spef pin-order
	$(MAKE) --no-print-directory DESIGN=feq_top GRADE=1125 finish spef pin-order

# Layout pictures of the grade's levels for its run record (make grade-pictures): the tile with
# its register families and spare group, the top's floorplan with its spare groups and P5's
# placement region, each from the level's final DEF into runs/LEVEL.png. GRADE_PICTURE_DEF,
# GRADE_PICTURE_SPARES (empty: no spare marks) and GRADE_PICTURE take trial layouts and outputs.
.PHONY: grade-pictures grade-picture
grade-pictures:
	$(MAKE) --no-print-directory DESIGN=feq_tile GRADE=1125 grade-picture
	$(MAKE) --no-print-directory DESIGN=feq_top GRADE=1125 grade-picture

ifeq ($(GRADE),1125)
GRADE_PICTURE_DEF ?= $(BUILD)/6_final.def
GRADE_PICTURE_SPARES ?= $(BUILD)/reports/spares.rpt
GRADE_PICTURE ?= runs/$(LEVEL).png
grade-picture:
	@$(call checks_need,$(GRADE_PICTURE_DEF) $(GRADE_PICTURE_SPARES))
	@mkdir -p $(dir $(GRADE_PICTURE))
	$(PYTHON_EXE) flow/feq_top/picture.py floorplan $(GRADE_PICTURE_DEF) $(GRADE_PICTURE) \
	    --level $(if $(filter $(PLACED_BLOCK),$(DESIGN)),tile,top) --lef $(MACRO_LEFS) $(CELL_LEFS) \
	    $(if $(GRADE_PICTURE_SPARES),--spares $(GRADE_PICTURE_SPARES)) $(if $(REGIONS_TCL),--regions) \
	    --title "$(TOP) 1.125 GHz grade from $(GRADE_PICTURE_DEF)"
endif

# the project's checks on the grade's layouts
include flow/grade_1125_checks.mk

# slack by path class at each stage (make grade-paths)
include flow/grade_1125_paths.mk

# release 1.1's control run at 888 ps on a grade copy of its bench (make check-grade-bench)
include flow/grade_1125_bench.mk
