# release 1.2: the 1.125 GHz grade of the tile (make GRADE=1125)
# Same RTL, outline, pins and settings as release 1.0, timed at 888 ps. SLVT cells have the
# LVT footprint, so synthesis and repair may take them where paths need speed, within the
# frozen core and the 35% share; LVT stays first, which keeps the taps, flops and clock
# buffers as in release 1.0.
SDC_FILE = constraints/feq_tile_1125.sdc
SHIFT_SDC_FILE = constraints/feq_tile_1125_shift.sdc
VT = LVT RVT SLVT
# spare cells for a later metal-only change
SPARE_PLAN = flow/feq_tile/spares_1125.tcl
