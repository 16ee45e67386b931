read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(SS_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

# timing gaps; names that match nothing are found in the log by the Makefile
# An input that the constraints bound only by set_max_delay, as they bound asynchronous and
# static pins, has no input delay, and its endpoints have no clocked check. Such an input
# passes when the timer reports a path delay from it, and so do the endpoints of those paths.
proc listed {text} {
    set names {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> name]} { lappend names $name }
    }
    return $names
}
proc bounded {port report} {
    report_checks -from [get_ports $port] -format end -group_path_count 100000 -endpoint_path_count 1 > $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp {max_delay/setup group path delay} $text]} { return {} }
    set endpoints {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \((MET|VIOLATED)\)} $line -> pin]} { lappend endpoints $pin }
    }
    return $endpoints
}
set reports {}
foreach check {-unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks -multiple_clock} {
    set report [file join [file dirname $::env(CHECK_DEF)] reports check_setup[string map {- _} $check].txt]
    check_setup -verbose $check > $report
    set handle [open $report]
    dict set reports $check [read $handle]
    close $handle
}
set bounded_ports {}
set bounded_endpoints {}
foreach port [listed [dict get $reports -no_input_delay]] {
    set report [file join [file dirname $::env(CHECK_DEF)] reports check_setup_bound_$port.txt]
    set endpoints [bounded $port $report]
    if {![llength $endpoints]} continue
    lappend bounded_ports $port
    lappend bounded_endpoints {*}$endpoints
}
foreach check [dict keys $reports] {
    set text [dict get $reports $check]
    set left [listed $text]
    if {$check eq "-no_input_delay"} {
        set left [lmap name $left { expr {$name in $bounded_ports ? [continue] : $name} }]
    } elseif {$check eq "-unconstrained_endpoints"} {
        set left [lmap name $left { expr {$name in $bounded_endpoints ? [continue] : $name} }]
    }
    if {[string trim $text] eq ""} {
        puts "pass check_setup $check"
    } elseif {![llength $left] && [llength [listed $text]]} {
        puts "pass check_setup $check: [llength [listed $text]] listed, each bounded by set_max_delay from [join $bounded_ports {, }]"
    } else {
        fail "check_setup $check:\n$text"
    }
}

# supplies
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
            if {$loose <= 10} { puts "  [$inst getName]/[[$iterm getMTerm] getName] is on no $type net" }
        }
    }
}
if {$loose} { fail "$loose supply pins are unconnected" } else { puts "pass supplies: every supply pin is on its net" }
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {![llength [$net getBTerms]]} { fail "supply [$net getName] has no block pin" }
    if {![llength [$net getSWires]]} { fail "supply [$net getName] has no grid" }
}

# macros
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {![$inst isPlaced]} { fail "macro [$inst getName] is not placed"; continue }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro [$inst getName] lies outside the die"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macro [$inst getName] is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        if {[[$other getBBox] overlaps $box]} { fail "macros [$inst getName] and [$other getName] overlap" }
    }
}
puts "macros: [llength $macros] checked"

if {$failures} {
    puts "check_stage: $failures failures"
    exit 1
}
puts "check_stage: pass"
