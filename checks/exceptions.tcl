# Without a design, under tclsh, this prints the table of every level and mode
# from the rows that the timing sessions wrote.
set classes {reset "clock crossing" "scan port" "functional port in shift" other}

if {[info exists ::env(EXCEPTIONS_TABLE)]} {
    set rows {}
    set totals {}
    foreach path $::env(EXCEPTIONS_TABLE) {
        set channel [open $path]
        foreach line [split [string trim [read $channel]] \n] {
            lassign [split $line \t] level mode number class endpoints text
            if {$class eq "total"} {
                lappend totals [list $level $mode $number {*}[split $endpoints /] $text]
            } else {
                lappend rows [list $level $mode [lsearch -exact $classes $class] $number $class $endpoints $text]
            }
        }
        close $channel
    }
    proc thousands {number} {
        regsub -all {\d(?=(\d{3})+$)} $number {&,}
    }

    set rule "=====  =====  ========================  =========  [string repeat = 60]"
    puts $rule
    puts [format "%-5s  %-5s  %-24s  %9s  %s" Level Mode Class Endpoints Exception]
    puts $rule
    foreach row [lsort -index 0 [lsort -index 1 [lsort -index 2 -integer [lsort -index 3 -integer $rows]]]] {
        lassign $row level mode - - class endpoints text
        puts [format "%-5s  %-5s  %-24s  %9s  %s" $level $mode $class [thousands $endpoints] "``$text``"]
    }
    puts $rule
    puts ""
    set rule "=====  =====  ==========  ===============  =========  ========="
    puts $rule
    puts [format "%-5s  %-5s  %10s  %15s  %9s  %9s" Level Mode Exceptions "Path exceptions" Constants Endpoints]
    puts $rule
    foreach total [lsort -index 0 [lsort -index 1 $totals]] {
        lassign $total level mode count paths constants endpoints
        puts [format "%-5s  %-5s  %10s  %15s  %9s  %9s" $level $mode $count [thousands $paths] [thousands $constants] [thousands $endpoints]]
    }
    puts $rule
    exit 0
}

set level $::env(EXCEPTIONS_LEVEL)
set mode $::env(EXCEPTIONS_MODE)
set other_mode $::env(EXCEPTIONS_OTHER_MODE)
set failures 0

proc judge {ok text} {
    global failures level mode
    puts [format "exceptions %s %s %-100s %s" $level $mode $text [expr {$ok ? "PASS" : "FAIL"}]]
    if {!$ok} { incr failures }
}

proc need {path} {
    if {![file exists $path]} {
        judge 0 "missing $path"
        puts "exceptions $::level $::mode: $::failures failures"
        exit 1
    }
}

# design and libraries
foreach path [concat $::env(EXCEPTIONS_LIBS) $::env(EXCEPTIONS_NETLIST) $::env(EXCEPTIONS_SDC) $::env(EXCEPTIONS_OTHER_SDC)] {
    need $path
}
foreach lib $::env(EXCEPTIONS_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(EXCEPTIONS_NETLIST) {
    read_verilog $netlist
}
link_design $::env(EXCEPTIONS_TOP)

# exception statements as written, each with its line
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay
    set_clock_groups set_case_analysis set_disable_timing}
set blocking_commands {set_case_analysis set_disable_timing}

proc statements {path} {
    set found {}
    set text ""
    set number 0
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        incr number
        if {$text eq ""} {
            if {[regexp {^\s*(#|$)} $line]} continue
            set first $number
        }
        append text $line \n
        if {![info complete $text]} continue
        regexp {^\s*(\S+)} $text -> command
        if {$command in $::exception_commands} {
            lappend found [list $first $command [string trim $text]]
        }
        set text ""
    }
    close $channel
    return $found
}

# Every exception command is recorded while the SDC is read and none is applied,
# so that each can be applied alone below.
set recorded {}
set applying 0
foreach command $exception_commands {
    rename ::$command ::sdc_$command
    proc ::$command {args} [string map [list @ $command] {
        if {$::applying} {
            return [::sdc_@ {*}$args]
        }
        lappend ::recorded [list @ $args [string trim [dict get [info frame -1] cmd]]]
    }]
}

set ::clock_tree_built 1
read_sdc $::env(EXCEPTIONS_SDC)

set written [statements $::env(EXCEPTIONS_SDC)]
judge [expr {[llength $written] == [llength $recorded]}] \
    "[llength $recorded] exceptions read, [llength $written] written in [file tail $::env(EXCEPTIONS_SDC)]"
set exceptions {}
foreach statement $written record $recorded {
    lassign $statement number command text
    lassign $record - arguments read_text
    if {$text ne $read_text} {
        judge 0 "line $number is not the command that was read: $read_text"
        continue
    }
    lappend exceptions [list $number $command $arguments $text]
}

proc class_of {arguments} {
    set ports {}
    set clocks 0
    set others 0
    foreach argument $arguments {
        foreach object $argument {
            if {[string match *_p_Clock $object]} {
                incr clocks
            } elseif {[string match *_p_Port $object]} {
                lappend ports [get_name $object]
            } elseif {[string match _*_p_* $object]} {
                incr others
            }
        }
    }
    set scan [llength [lsearch -all -regexp $ports {^(scan_|test_mode)}]]
    set reset [llength [lsearch -all -glob $ports rst_*]]
    if {$others} {
        return other
    } elseif {![llength $ports]} {
        return [expr {$clocks ? "clock crossing" : "other"}]
    } elseif {$reset == [llength $ports]} {
        return reset
    } elseif {$scan == [llength $ports]} {
        return "scan port"
    } elseif {$::mode eq "shift" && !$scan && !$reset} {
        return "functional port in shift"
    }
    return other
}

# from, through and to of a path exception, and the checks it touches
proc scope_of {command arguments} {
    set scope {}
    set sides {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -glob -- $word {
            -from - -to - -through - -rise_* - -fall_* {
                lappend scope $word [lindex $arguments [incr index]]
            }
            -setup { lappend sides max }
            -hold { lappend sides min }
            -comment { incr index }
        }
    }
    switch $command {
        set_max_delay { set sides max }
        set_min_delay { set sides min }
        set_multicycle_path { if {$sides ne "min"} { set sides {max min} } }
        default { if {![llength $sides]} { set sides {max min} } }
    }
    return [list $scope $sides]
}

# clock groups as ordered pairs of clock lists
proc group_scopes {arguments} {
    set groups {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        if {[lindex $arguments $index] eq "-group"} { lappend groups [lindex $arguments [incr index]] }
    }
    if {[llength $groups] == 1} {
        lappend groups [lmap clock [all_clocks] {
            if {[lsearch -exact [lindex $groups 0] $clock] >= 0} continue
            set clock
        }]
    }
    set scopes {}
    foreach from $groups {
        foreach to $groups {
            if {$from ne $to} { lappend scopes [list -from $from -to $to] }
        }
    }
    return $scopes
}

# A marker exception gives every path in the scope a slack beyond any real one,
# so that the paths it covers can be listed and then tested for their clocks.
set marker 1000000
set beyond -100000

proc mark {scope side} {
    if {$side eq "max"} {
        sdc_set_max_delay -$::marker {*}$scope
    } else {
        sdc_set_min_delay $::marker {*}$scope
    }
}

proc marked_ends {side} {
    find_timing_paths -path_delay $side -slack_max $::beyond -group_path_count 10000000 -endpoint_path_count 1
}

proc register_ends {ends} {
    lmap end $ends {
        set source [$end source_clk]
        set target [$end target_clk]
        if {$source eq "NULL" || $target eq "NULL" || [get_name $source] ne [get_name $target]} continue
        if {[sta::Pin_is_top_level_port [$end startpoint]] || [sta::Pin_is_top_level_port [$end pin]]} continue
        set end
    }
}

proc report_end {end} {
    puts [format "    %s (%s) to %s (%s)" [get_full_name [$end startpoint]] [get_name [$end source_clk]] \
        [get_full_name [$end pin]] [get_name [$end target_clk]]]
}

# arcs cut by constants or disabled timing while their driver still switches; a
# conditional arc may be off while the unconditional one between the same pins
# still times the path, so only a pin pair with every arc off counts
proc off {edge} {
    expr {[$edge is_disabled_constant] || [$edge is_disabled_constraint]}
}

proc cut_edges {} {
    set cut {}
    foreach edge [sta::disabled_edges_sorted] {
        if {![off $edge]} continue
        if {[regexp {setup|hold|recovery|removal|width|period|skew|nochange} [$edge role]]} continue
        set from [$edge from_pin]
        set to [$edge to_pin]
        set key "[get_full_name $from] [get_full_name $to]"
        if {[dict exists $cut $key] || [sta::pin_sim_logic_value $from] ne "X"} continue
        set all_off 1
        foreach sibling [get_timing_edges -from $from -to $to] {
            if {![off $sibling]} { set all_off 0 }
        }
        if {$all_off} { dict set cut $key [list $from $to] }
    }
    return $cut
}

proc endpoint_names {} {
    lmap pin [sta::endpoints] { get_full_name $pin }
}

proc unblock {command arguments} {
    if {$command eq "set_case_analysis"} {
        unset_case_analysis [lindex $arguments 1]
    } else {
        unset_disable_timing {*}$arguments
    }
}

set rows {}
set excepted {}
set held {}
set baseline_cut [cut_edges]
set baseline_endpoints [endpoint_names]

# constants and disabled arcs, each alone: the endpoints they hold or cut off,
# and the register paths of one clock that they cut, which the other mode must time
set cut_pairs {}
set cut_starts {}
set cut_ends {}
set applying 1
foreach exception $exceptions {
    lassign $exception number command arguments text
    if {$command ni $blocking_commands} continue
    $command {*}$arguments
    set cut [dict filter [cut_edges] script {key value} { expr {![dict exists $baseline_cut $key]} }]
    set remaining [dict create {*}[concat {*}[lmap pin [endpoint_names] { list $pin 1 }]]]
    set covered [dict create]
    foreach pin $baseline_endpoints {
        if {![dict exists $remaining $pin]} { dict set covered $pin 1 }
    }
    unblock $command $arguments

    set cut_paths 0
    if {[dict size $cut]} {
        set froms [lsort -unique [lmap {key value} $cut { lindex $value 0 }]]
        set tos [lsort -unique [lmap {key value} $cut { lindex $value 1 }]]
        set ends [find_timing_paths -through $froms -through $tos -path_delay max -unconstrained \
            -group_path_count 10000000 -endpoint_path_count 1]
        foreach end $ends {
            set pins [lmap pin [[$end path] pins] { get_full_name $pin }]
            set through ""
            for {set index 0} {$index + 1 < [llength $pins]} {incr index} {
                set key "[lindex $pins [expr {$index + 1}]] [lindex $pins $index]"
                if {[dict exists $cut $key]} {
                    set through $key
                    break
                }
            }
            if {$through eq ""} continue
            dict set covered [get_full_name [$end pin]] 1
            if {[llength [register_ends [list $end]]]} {
                incr cut_paths
                dict set cut_pairs $through [dict get $cut $through]
                dict lappend cut_starts $through [$end startpoint]
                dict lappend cut_ends $through [$end pin]
            }
        }
    }
    set class [class_of $arguments]
    lappend rows [list $number $class [dict size $covered] $text]
    foreach pin [dict keys $covered] { dict set held $pin 1 }

    # A disabled arc holds in every mode that sets it and stands for no mode, so it
    # may cut no register path of one clock at all.
    judge [expr {$command ne "set_disable_timing" || !$cut_paths}] \
        [format "line %d, %s, %d endpoints held or cut off, %d register paths of one clock cut" \
        $number $class [dict size $covered] $cut_paths]
}

# path exceptions and clock groups, each alone as a marker under the mode's constants
foreach exception $exceptions {
    lassign $exception number command arguments
    if {$command in $blocking_commands} { $command {*}$arguments }
}
set mode_endpoints [sta::endpoint_count]
set applying 0
foreach exception $exceptions {
    lassign $exception number command arguments text
    if {$command in $blocking_commands} continue
    if {$command eq "set_clock_groups"} {
        set scopes [lmap scope [group_scopes $arguments] { list $scope {max min} }]
    } else {
        set scopes [list [scope_of $command $arguments]]
    }
    set covered [dict create]
    set same_clock [dict create]
    foreach scope_sides $scopes {
        lassign $scope_sides scope sides
        foreach side $sides {
            mark $scope $side
            set ends [marked_ends $side]
            foreach end $ends { dict set covered [get_full_name [$end pin]] 1 }
            foreach end [register_ends $ends] { dict set same_clock [get_full_name [$end pin]] $end }
            unset_path_exceptions {*}$scope
        }
    }
    set class [class_of $arguments]
    lappend rows [list $number $class [dict size $covered] $text]
    foreach pin [dict keys $covered] { dict set excepted $pin 1 }

    # Seen to fail on a copy of the top's functional constraints whose first
    # crossing bound ends at clk_core: 15,291 of its 16,327 endpoints had a
    # register path of one clock.
    judge [expr {![dict size $same_clock] && [dict size $covered]}] [format "line %d, %s, %d endpoints, %d of them with a register path of one clock" \
        $number $class [dict size $covered] [dict size $same_clock]]
    foreach end [lrange [dict values $same_clock] 0 9] { report_end $end }
}

# Paths that this mode's constants cut between registers of one clock must
# be timed in the other mode, so the other mode's constants take their place.
set applying 1
foreach exception $exceptions {
    lassign $exception number command arguments
    if {$command in $blocking_commands} { unblock $command $arguments }
}
set other_blocking 0
foreach statement [statements $::env(EXCEPTIONS_OTHER_SDC)] {
    lassign $statement number command text
    if {$command ni $blocking_commands} continue
    if {[catch {uplevel #0 $text} message]} {
        judge 0 "$other_mode line $number does not apply here: $message"
    }
    incr other_blocking
}
set untimed 0
set checked 0
dict for {key pins} $cut_pairs {
    lassign $pins from to
    set starts [lsort -unique [dict get $cut_starts $key]]
    set expected [lsort -unique [dict get $cut_ends $key]]
    set ends [find_timing_paths -from $starts -through $from -through $to -to $expected \
        -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
    set timed [dict create {*}[concat {*}[lmap end [register_ends $ends] { list [get_full_name [$end pin]] 1 }]]]
    foreach pin $expected {
        incr checked
        if {![dict exists $timed [get_full_name $pin]]} {
            incr untimed
            if {$untimed <= 10} { puts "    untimed in $other_mode: through $key to [get_full_name $pin]" }
        }
    }
}
judge [expr {!$untimed}] [format "%d register paths of one clock cut here, %d of them not timed in %s (%d constants or disabled arcs there)" \
    $checked $untimed $other_mode $other_blocking]

# rows for the table
set channel [open $::env(EXCEPTIONS_ROWS) w]
foreach row [lsort -index 0 -integer $rows] {
    lassign $row number class endpoints text
    puts $channel [join [list $level $mode $number $class $endpoints [regsub -all {\s+} $text " "]] \t]
}
puts $channel [join [list $level $mode [llength $exceptions] total [dict size $excepted]/[dict size $held] $mode_endpoints] \t]
close $channel

puts "exceptions $level $mode: $failures failures"
exit [expr {$failures ? 1 : 0}]
