# release 1.2: the last hold repair of the grade top, on the routed design
# Port budgets count from the mean clock arrival at the registers, which the stages before
# this one took before any wire was extracted. Sign-off reads the constraints on extracted
# wires, where the mean comes out some 20 ps earlier at the fast corner, so inputs that end
# on registers clocked late (the error register, P0's data) miss hold there. The wires are
# extracted, the constraints read again as sign-off reads them, and the routed design is
# repaired, rerouted and extracted in rounds.
extract_parasitics -ext_model_file $::env(RCX_RULES)
load_modes
repair_routed_timing -hold_margin $::env(HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -output_drc $build/reports/6_final.eco_drc.rpt -verbose 0]
check_wiring
