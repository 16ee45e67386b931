# Spare cells of the 1.125 GHz grade's top (release 1.2), read by the shared spare inserter.
# A group beside the control logic of each strip:
#   south: the register bank, the core registers and the core reset register
#   west: P0's valid register and clock gate, the history's sample capture and its control
#   east: P5, the output slices, their clock gates and eq_valid (held in the east strip by the
#         grade's placement region, which the group joins)
# 420 spares, about 1% of the level's cells at the end: the grade top built with 280 ended with
# 40,515 standard cells (fillers, taps, decaps, spares and ties aside), 0.69%, because the
# clock tree, hold and routed repair add some 13,000 cells after placement. RVT, the flavour
# of most of the top's cells.
spare_tie TIELOx1_ASAP7_75t_R 8

# 35 cells; the south strip, which holds most of the control logic, takes six, the side strips three
set spare_unit {
    INVx2_ASAP7_75t_R 8
    BUFx2_ASAP7_75t_R 5
    NAND2x1_ASAP7_75t_R 6
    NOR2x1_ASAP7_75t_R 6
    AOI21x1_ASAP7_75t_R 2
    AOI22x1_ASAP7_75t_R 2
    OAI21x1_ASAP7_75t_R 2
    OAI22x1_ASAP7_75t_R 2
    SDFHx1_ASAP7_75t_R 2
}
proc spare_units {count} {
    set mix {}
    foreach {master cells} $::spare_unit { lappend mix $master [expr {$cells * $count}] }
    return $mix
}

spare_group south {u_regbank.* u_core_regs.* core_rst_n_q*} [spare_units 6]
spare_group west {p0_valid* u_p0_gate.* u_adapt.u_history.captured* u_adapt.u_history.block_phase*
    u_adapt.u_history.block_seen* u_adapt.u_history.u_capture_gate.*} [spare_units 3]
spare_group east {g_p5[* eq_valid*} [spare_units 3]
