# The layout tool's repair of a routed design, sourced by a flow script that sets
# routed_repair_skew (ps): the clock tree is evened out within that skew, then timing is
# repaired, rerouted and extracted in rounds with the flow's hold margin (laypnr's own
# repair_clock_tree, repair_routed_timing and check_wiring).
repair_clock_tree -max_skew $::routed_repair_skew \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -output_drc $::build/reports/6_final.clock_drc.rpt -verbose 0]
repair_routed_timing -hold_margin $::env(HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -output_drc $::build/reports/6_final.eco_drc.rpt -verbose 0]
check_wiring
