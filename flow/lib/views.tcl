source $::env(FLOW_LIB)/setup.tcl

# one corner a session, from constraints without the driving cell, which would
# otherwise count into every arc of the model
load_stage $::env(VIEW_STAGE)

# past the tree the clocks are propagated, so the model's arcs carry the block's own insertion
set built [regexp {^[456]_} $::env(VIEW_STAGE)]
set ::clock_tree_built $built
load_settings $::env(VIEW_SDC)
if {$built} {
    set_propagated_clock [all_clocks]
}
if {[regexp {^[56]_} $::env(VIEW_STAGE)]} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
    estimate_parasitics -placement
}

set views $::env(VIEW_DIR)
set name [string tolower $corner]
write_timing_model -library_name ${design}_$name $views/${design}_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
