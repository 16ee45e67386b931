# Spare cells of the 1.125 GHz grade's tile (release 1.2), read by the shared spare inserter.
# One group beside the valid pipeline and its clock gates, the tile's control logic at the
# middle of the core; the top places the tile 16 times, so each copy carries the group.
# 80 spares, about 1% of the 7,835 standard cells (taps aside) of build/feq_tile_1125/3_2_place.def
# before spares. LVT, the grade's first flavour, which most of the tile's flops have.
spare_tie TIELOx1_ASAP7_75t_L 8

spare_group core {t*_valid* u_t*_gate.*} {
    INVx2_ASAP7_75t_L 16
    BUFx2_ASAP7_75t_L 12
    NAND2x1_ASAP7_75t_L 14
    NOR2x1_ASAP7_75t_L 14
    AOI21x1_ASAP7_75t_L 6
    AOI22x1_ASAP7_75t_L 4
    OAI21x1_ASAP7_75t_L 6
    OAI22x1_ASAP7_75t_L 4
    SDFHx1_ASAP7_75t_L 4
}
