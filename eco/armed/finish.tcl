source $::env(FLOW_LIB)/setup.tcl
foreach lib [concat $::env(FF_LIBS) [macro_libs FF]] {
    read_liberty $lib
}

# the spliced DEF: the grade top with the changed nets' new connections and wiring
read_def $build/6_final.def
set ::clock_tree_built 1
load_settings
load_modes

check_placement -verbose
check_antennas -report_file $build/reports/6_final.antenna.rpt
save_stage 6_final
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage 6_final
report_scenes 6_final
