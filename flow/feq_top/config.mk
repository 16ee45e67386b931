TOP = feq_top
VERILOG_FILES = rtl/feq_pkg.sv $(filter-out rtl/feq_pkg.sv rtl/feq_tile%,$(sort $(wildcard rtl/*.sv)))
SDC_FILE = constraints/feq_top.sdc
SHIFT_SDC_FILE = constraints/feq_top_shift.sdc

# macros: the hardened tile from its own run, and the history SRAM from the kit
# The SRAM has one typical view, which serves every corner under a wider derate.
TILE_VIEWS ?= build/feq_tile/views
MACRO_GDS ?= build/feq_tile/6_final.gds
# the SRAM has no layout in the kit and stays an empty cell in the stream
GDS_EMPTY_CELLS = fakeram7_256x32
RECORD_RESOLUTION = 0.4
SRAM_LIB = $(LIB_DIR)/fakeram7_256x32.lib
MACRO_LEFS = $(TILE_VIEWS)/feq_tile.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SS_MACRO_LIBS = $(TILE_VIEWS)/feq_tile_ss.lib $(SRAM_LIB)
TT_MACRO_LIBS = $(TILE_VIEWS)/feq_tile_tt.lib $(SRAM_LIB)
FF_MACRO_LIBS = $(TILE_VIEWS)/feq_tile_ff.lib $(SRAM_LIB)
MACRO_LIBS = $(SS_MACRO_LIBS)
export MACRO_LEFS MACRO_LIBS SS_MACRO_LIBS TT_MACRO_LIBS FF_MACRO_LIBS

# floorplan
CHANNEL_UM = 8
MAX_CHANNEL_UM = 10
WEST_STRIP_UM = 12
EAST_STRIP_UM = 12
SOUTH_STRIP_UM = 46
NORTH_STRIP_UM = 1.5
SRAM_GAP_UM = 8
BUMP_PITCH_UM = 40
BUMP_PAD_UM = 16
export CHANNEL_UM MAX_CHANNEL_UM WEST_STRIP_UM EAST_STRIP_UM SOUTH_STRIP_UM NORTH_STRIP_UM SRAM_GAP_UM
export BUMP_PITCH_UM BUMP_PAD_UM

# The stamps take the content of the macro views from here, because the shared stage
# rules hash only the block's own scripts.
block_hash = $(shell cat $(1) 2>/dev/null | sha1sum | cut -c1-16)
MACRO_HASH := $(call block_hash,$(MACRO_LEFS) $(SS_MACRO_LIBS) $(FF_MACRO_LIBS))
FLOORPLAN_VARS = $(CHANNEL_UM) $(MAX_CHANNEL_UM) $(WEST_STRIP_UM) $(EAST_STRIP_UM) $(SOUTH_STRIP_UM) \
	$(NORTH_STRIP_UM) $(SRAM_GAP_UM) $(BUMP_PITCH_UM) $(BUMP_PAD_UM) $(MACRO_LEFS) $(MACRO_LIBS) \
	$(TAP_CELL) $(TAP_DISTANCE) $(DONT_USE) $(MACRO_HASH)

# placement
PLACE_DENSITY = 0.60
BUFFER_PORTS = 1
PORT_BUFFER = BUFx2_ASAP7_75t_L
export PLACE_DENSITY BUFFER_PORTS PORT_BUFFER
PLACE_VARS = $(PLACE_DENSITY) $(BUFFER_PORTS) $(PORT_BUFFER) $(MACRO_LIBS) $(DONT_USE) $(THREADS) $(MACRO_HASH)

# scan: no chain may end on the first stage of a synchronizer
SCAN_NO_LAST = *first_stage*
export SCAN_NO_LAST

# clock tree: register trees, then a trunk and H-tree to the tiles
TILE_TRUNK_BUFFER = BUFx12_ASAP7_75t_L
TILE_BRANCH_BUFFER = BUFx12_ASAP7_75t_L
TILE_TRUNK_DELAY = 0
REGISTER_DELAY_BUFFER = BUFx12_ASAP7_75t_L
REGISTER_TREE_DELAY = 2
export TILE_TRUNK_BUFFER TILE_BRANCH_BUFFER TILE_TRUNK_DELAY REGISTER_DELAY_BUFFER REGISTER_TREE_DELAY
CTS_VARS = $(MACRO_LIBS) $(FF_MACRO_LIBS) $(DONT_USE) $(THREADS) $(MACRO_HASH) \
	$(TILE_TRUNK_BUFFER) $(TILE_BRANCH_BUFFER) $(TILE_TRUNK_DELAY) \
	$(REGISTER_DELAY_BUFFER) $(REGISTER_TREE_DELAY)

# routing: signals on M2 to M7, M6 and M7 alone over the tiles
TOP_LAYER = M7
HOLD_MARGIN = 8
ROUTE_LAYERS = M2-M7
ROUTE_ADJUSTMENT = 0.3
export TOP_LAYER HOLD_MARGIN ROUTE_LAYERS ROUTE_ADJUSTMENT
ROUTE_VARS = $(HOLD_MARGIN) $(ROUTE_LAYERS) $(ROUTE_ADJUSTMENT) $(DONT_USE) $(THREADS)
FINISH_VARS = $(FILL_CELLS) $(THREADS)
