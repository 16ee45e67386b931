# release 1.2: the 1.125 GHz grade of the top (make GRADE=1125)
# release 1.1's RTL (the patched copy that the guard ECO's synthesis reads), timed at 888 ps,
# on the grade's tiles; outline, pins, bumps and strips as in release 1.0
GRADE_SOURCES = build/eco/guard/src
VERILOG_FILES := $(addprefix $(GRADE_SOURCES)/,$(VERILOG_FILES))
SDC_FILE = constraints/feq_top_1125.sdc
SHIFT_SDC_FILE = constraints/feq_top_1125_shift.sdc
VT = LVT RVT SLVT
TILE_VIEWS = build/feq_tile_1125/views
MACRO_GDS = build/feq_tile_1125/6_final.gds
# the views are read from the grade's tile, so their hash is taken again
MACRO_HASH := $(call block_hash,$(MACRO_LEFS) $(SS_MACRO_LIBS) $(FF_MACRO_LIBS))
REGIONS_TCL = flow/feq_top/regions_1125.tcl
# spare cells for a later metal-only change
SPARE_PLAN = flow/feq_top/spares_1125.tcl
ECO_TCL = flow/feq_top/eco_1125.tcl
