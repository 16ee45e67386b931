set build $::env(BUILD)
set top $::env(TOP)
set_thread_count $::env(THREADS)

# slow corner; the first library sets the units (ps, fF), and macros come last
foreach lib $::env(SS_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(MACRO_LIBS)]} {
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers keep their names, polarity and count, so that equivalence and sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(VERILOG_FILES)
link_design $top

# the SDC sources the sign-off helper for its port budgets
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

file mkdir $build/synth_stages
synthesize -stages $build/synth_stages

report_results
report_results > $build/reports/1_synth.rpt
report_design_area >> $build/reports/1_synth.rpt
report_cell_usage >> $build/reports/1_synth.rpt
report_checks -path_count 5 >> $build/reports/1_synth.rpt
write_hints $build/synth_hints
write_netlist $build/1_synth.v
