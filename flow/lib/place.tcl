source $::env(FLOW_LIB)/setup.tcl

load_stage 3_1_global
load_settings
estimate_parasitics -placement

# A buffer at every port keeps the pin load at one small input for the level above
# and gives each port that switches a driver of its own, as sign-off asks of a block.
if {[info exists ::env(BUFFER_PORTS)] && $::env(BUFFER_PORTS)} {
    buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
}

# electrical repair, then setup
repair_design
repair_timing -setup

# spare cells of a level whose settings plan them, legalised with the rest
set spare_plan [expr {[info exists ::env(SPARE_PLAN)] ? $::env(SPARE_PLAN) : ""}]
if {$spare_plan ne ""} {
    source $::env(FLOW_LIB)/spares.tcl
    insert_spares $spare_plan
}

# legal rows
detailed_placement
if {$spare_plan ne ""} { hold_spares }
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_2_place
save_stage 3_2_place
