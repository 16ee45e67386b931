source $::env(FLOW_LIB)/setup.tcl
foreach lib [concat $::env(FF_LIBS) [macro_libs FF]] {
    read_liberty $lib
}

load_stage 5_route
set ::clock_tree_built 1
load_settings
load_modes

# block edits, then a grade's own repair on the routed design (none in the releases), then fill
source $::env(BLOCK_DIR)/eco.tcl
if {[info exists ::env(ECO_TCL)] && $::env(ECO_TCL) ne ""} {
    source $::env(ECO_TCL)
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the database and DEF go out ahead of extraction, which drops the router's patches
save_stage 6_final
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage 6_final
report_scenes 6_final
