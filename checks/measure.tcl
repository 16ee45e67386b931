# Procedures of the project's measurement scripts (checks/port_reference.tcl and
# eco/armed/paths.tcl): each line starts with the words in ::measure_prefix, a problem is
# counted, and finish ends the session with "done", or "FAIL" and exit 1 on any problem.
set ::problems 0

proc say {text} {
    puts "$::measure_prefix $text"
}
proc problem {text} {
    incr ::problems
    say "problem: $text"
}
proc finish {} {
    say [expr {$::problems ? "FAIL, problems: $::problems" : "done"}]
    exit [expr {$::problems ? 1 : 0}]
}
proc need {path} {
    if {![file exists $path]} {
        problem "missing $path"
        finish
    }
}

# the top's netlist, linked with what is already read, and timed as on the built tree: the port
# budgets of the constraints follow the tree, so the tree counts as built
proc load_timed_top {netlist sdc spef} {
    need $netlist
    read_verilog $netlist
    link_design feq_top
    need $sdc
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    need $spef
    read_spef $spef
}
