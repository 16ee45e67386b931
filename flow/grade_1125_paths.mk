# release 1.2: worst setup slack and the failing and near endpoints by path class, at SS in the
# functional mode, after placement, after the tree and at the end of a grade level:
#   make grade-paths LEVEL=feq_top_1125 [STAGES="..."] [PATHS_BUILD=another build of the level]
# A report per stage, PATHS_OUT/STAGE.paths.rpt; the log beside it keeps the cones' paths in full.
# It reads the stages and starts none of them.
STAGES ?= 3_2_place 4_cts 6_final
PATHS_LEVELS = feq_tile_1125 feq_top_1125
PATHS_BUILD ?= build/$(LEVEL)
PATHS_OUT ?= $(PATHS_BUILD)/reports
PATHS_CLASSES ?= checks/path_class_table.tcl
PATHS_NEAR_PS ?= 50
PATHS_BAD_OUT ?= build/grade_1125/paths_bad

.PHONY: grade-paths grade-paths-stages grade-paths-bad

# the level names the design, whose settings the sessions take
grade-paths:
	@$(if $(filter $(LEVEL),$(PATHS_LEVELS)),,echo "grade-paths: FAIL LEVEL=$(LEVEL) is none of $(PATHS_LEVELS)"; exit 1)
	@$(MAKE) --no-print-directory DESIGN=$(LEVEL:_1125=) GRADE=1125 LEVEL=$(LEVEL) grade-paths-stages

# one session a stage; every stage runs, and a stage without its verdict line fails
paths_session = BUILD=$(PATHS_BUILD) PATHS_LEVEL=$(LEVEL) PATHS_STAGE=$(1) PATHS_NEAR_PS=$(PATHS_NEAR_PS) \
	PATHS_CLASSES=$(2) PATHS_REPORT=$(3)/$(1).paths.rpt $(PNR) checks/path_classes.tcl > $(3)/logs/$(1).paths.log 2>&1
paths_verdict = grep -qE "^paths $(LEVEL)( \(.*\))? $(1): (PASS|FAIL)" $(2)/logs/$(1).paths.log

grade-paths-stages:
	@mkdir -p $(PATHS_OUT)/logs
	@failed=""; for stage in $(STAGES); do \
	    passed=1; $(call paths_session,$$stage,$(PATHS_CLASSES),$(PATHS_OUT)) || passed=0; \
	    cat $(PATHS_OUT)/$$stage.paths.rpt; echo; \
	    $(call paths_verdict,$$stage,$(PATHS_OUT)) || { echo "grade-paths: no verdict, see $(PATHS_OUT)/logs/$$stage.paths.log"; passed=0; }; \
	    [ $$passed = 1 ] || failed="$$failed $$stage"; \
	done; \
	if [ -n "$$failed" ]; then echo "grade-paths $(LEVEL): FAIL in$$failed"; exit 1; fi; echo "grade-paths $(LEVEL): PASS"

# The report must fail on a class table whose tile has lost its output stage class (those endpoints
# fall in no class) and gained a class that matches nothing (an empty class); placement of the grade tile.
PATHS_BAD_STAGE = 3_2_place
grade-paths-bad:
	@mkdir -p $(PATHS_BAD_OUT)/logs
	@sed -e '/^path_class feq_tile output /d' $(PATHS_CLASSES) > $(PATHS_BAD_OUT)/bad_table.tcl
	@echo 'path_class feq_tile absent "no such block" -instances {no_such_block*}' >> $(PATHS_BAD_OUT)/bad_table.tcl
	@! cmp -s $(PATHS_CLASSES) $(PATHS_BAD_OUT)/bad_table.tcl || { echo "$@: FAIL the table was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory DESIGN=feq_tile GRADE=1125 LEVEL=feq_tile_1125 STAGES=$(PATHS_BAD_STAGE) \
	    PATHS_CLASSES=$(PATHS_BAD_OUT)/bad_table.tcl PATHS_OUT=$(PATHS_BAD_OUT) grade-paths-stages > $(PATHS_BAD_OUT)/grade_paths.log 2>&1; then \
	    echo "$@: FAIL the report passed a table with unclassified endpoints and an empty class"; exit 1; fi
	@grep -E "problem: " $(PATHS_BAD_OUT)/grade_paths.log | cut -c1-160
	@grep -q "endpoints in no class" $(PATHS_BAD_OUT)/grade_paths.log && grep -q "class absent .* is empty" $(PATHS_BAD_OUT)/grade_paths.log || \
	    { echo "$@: FAIL the report failed, but not on the unclassified endpoints and the empty class"; exit 1; }
	@echo "$@: PASS, the report failed on the unclassified endpoints and on the empty class"
