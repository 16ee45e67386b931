# Worst setup slack and failing and near endpoints by path class at one stage of a level, at SS
# in the functional mode, timed as the flow times that stage: ideal clocks and placement estimates
# before the tree; after it, the constraints read again on the built tree (their port budgets count
# from its mean arrival) and propagated clocks; the routed stages on the SPEF of the corner where
# the build has one, else on their own extraction. The classes, cones and tile pin groups are those
# of checks/path_class_table.tcl. The session fails (exit 1) when an endpoint falls in no class or
# in two, a class is empty, or a cone or pin group finds nothing, and when the stage can't be read.
source $::env(FLOW_LIB)/setup.tcl

# another build of the level (an experiment) is named beside it in every verdict and summary line
set level $::env(PATHS_LEVEL)
if {$build ne "build/$level"} { append level " ($build)" }
set stage $::env(PATHS_STAGE)
set near_ps $::env(PATHS_NEAR_PS)
set problems 0
set report [open $::env(PATHS_REPORT) w]

# every line goes to the log and to the stage's report
proc say {line} {
    puts $line
    puts $::report $line
}

proc problem {text} {
    incr ::problems
    say "paths $::level $::stage problem: $text"
}

proc finish {} {
    set verdict [expr {$::problems ? "FAIL, problems: $::problems" : "PASS"}]
    say "paths $::level $::stage: $verdict"
    close $::report
    exit [expr {$::problems ? 1 : 0}]
}

# the table: classes, cones and tile pin groups of this level's design
set classes {}
set cones {}
set tile_groups {}
proc table_options {text allowed given} {
    set options [dict create {*}$given]
    foreach key [dict keys $options] {
        if {$key ni $allowed} { error "path class table, $text: unknown option $key" }
    }
    return [dict merge [dict create {*}[concat {*}[lmap key $allowed { list $key {} }]]] $options]
}
proc path_class {design key label args} {
    if {$design ne $::design} return
    lappend ::classes [dict merge [dict create key $key label $label] \
        [table_options "class $key" {-instances -ports -starts} $args]]
}
proc path_cone {design label args} {
    if {$design ne $::design} return
    lappend ::cones [dict merge [dict create label $label] [table_options "cone $label" {-from -instances} $args]]
}
proc tile_pin_group {design key args} {
    if {$design ne $::design} return
    lappend ::tile_groups [dict merge [dict create key $key] [table_options "pin group $key" {-instances -pins} $args]]
}
source $::env(PATHS_CLASSES)

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc picoseconds {value} {
    format %.1f $value
}

# An endpoint on a cell stands on its instance, one on a port on the port's name.
proc endpoint_subject {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} { return [list -ports $name] }
    return [list -instances [string range $name 0 [expr {[string last / $name] - 1}]]]
}

# slack in time units, or "" where the endpoint has no constraint
proc endpoint_slack {pin} {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} { return "" }
    return $slack
}

# The stage, timed as the flow times it; stages before routing are timed on placement estimates.
# Returns where its parasitics came from.
proc time_stage {stage} {
    global build corner
    set ::clock_tree_built [expr {$stage ni {3_1_global 3_2_place}}]
    load_stage $stage
    load_settings
    if {$::clock_tree_built} {
        read_sdc $::env(SDC_FILE)
        set_propagated_clock [all_clocks]
    }
    set spef $build/${stage}_$corner.spef
    if {$stage in {3_1_global 3_2_place 4_cts}} {
        estimate_parasitics -placement
        return "estimated from placement"
    }
    if {[file exists $spef]} {
        read_spef $spef
        return "read from $spef"
    }
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    return "extracted here, the build has no $spef"
}

if {$stage ni {3_1_global 3_2_place 4_cts 5_route 6_final}} {
    problem "no timing is known for stage $stage"
    finish
}
if {![file exists $build/$stage.odb]} {
    problem "missing $build/$stage.odb"
    finish
}
set parasitics [time_stage $stage]

say "Path classes of $level at $stage: $build/$stage.odb, corner $corner, functional mode ($::env(SDC_FILE))"
say "clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}], parasitics $parasitics,\
 macros by [join [macro_libs $corner] {, }]"
say "failing: slack < 0, near: 0 <= slack < $near_ps ps; slacks in ps"

# the worst path into the endpoints, from the ports if any are given
proc worst_path {from to} {
    set worst ""
    foreach end [find_timing_paths {*}[expr {[llength $from] ? [list -from $from] : {}}] -to $to -path_delay max \
        -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    return $worst
}

# Every endpoint into exactly one class: by its instance's or port's name, or where no name
# matches, by the start of its worst path. The timer also lists drivers that end no path (an
# adder's unloaded carry, an input port without loads), which are named and left out.
proc is_driver {pin} {
    expr {[get_property $pin direction] eq ([$pin is_top_level_port] ? "input" : "output")}
}
set endpoints {}
set drivers {}
foreach pin [sta::endpoints] {
    if {[is_driver $pin]} {
        lappend drivers [get_full_name $pin]
    } else {
        lappend endpoints $pin
    }
}
set unclassified {}
set doubled {}
foreach class $classes {
    set key [dict get $class key]
    set members($key) {}
}
proc classes_matching {kind subject} {
    lmap class $::classes {
        if {![matches $subject [dict get $class $kind]]} continue
        dict get $class key
    }
}
foreach pin $endpoints {
    set keys [classes_matching {*}[endpoint_subject $pin]]
    if {![llength $keys]} {
        set start [worst_path {} $pin]
        if {$start ne ""} { set keys [classes_matching -starts [get_full_name [get_property $start startpoint]]] }
    }
    if {[llength $keys] == 0} {
        lappend unclassified [get_full_name $pin]
    } elseif {[llength $keys] > 1} {
        lappend doubled "[get_full_name $pin] ([join $keys {, }])"
    }
    foreach key $keys { lappend members($key) $pin }
}

proc class_figures {pins} {
    set worst ""
    set worst_pin ""
    set failing 0
    set near 0
    set open 0
    foreach pin $pins {
        set slack [endpoint_slack $pin]
        if {$slack eq ""} { incr open; continue }
        if {$slack < 0} { incr failing } elseif {$slack < $::near_ps} { incr near }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    return [list [llength $pins] $open $worst $failing $near $worst_pin]
}

set rule [string repeat - 132]
say ""
say [format "%-20s %9s %13s %10s %8s %6s  %s" class endpoints unconstrained worst failing near "worst endpoint"]
say $rule
set summaries {}
foreach class [concat $classes [list [dict create key all label "all endpoints"]]] {
    set key [dict get $class key]
    set pins [expr {$key eq "all" ? $endpoints : $members($key)}]
    lassign [class_figures $pins] count open worst failing near worst_pin
    if {$key eq "all"} {
        say $rule
        set all_worst $worst
    }
    say [format "%-20s %9d %13d %10s %8d %6d  %s" [dict get $class label] $count $open \
        [expr {$worst eq "" ? "-" : [picoseconds $worst]}] $failing $near $worst_pin]
    lappend summaries [format "paths %s %s %s: worst %s ps, %d failing, %d near, %d endpoints" $level $stage \
        $key [expr {$worst eq "" ? "none" : [picoseconds $worst]}] $failing $near $count]
    if {$key ne "all" && $count == 0} { problem "class $key ([dict get $class label]) is empty" }
}
if {[llength $drivers]} {
    say "[llength $drivers] drivers listed by the timer as endpoints are left out: [join $drivers {, }]"
}
# the table's worst must be the timer's
set timer_worst [sta::worst_slack -max]
if {$all_worst eq "" || abs($timer_worst - $all_worst) > 0.05} {
    problem "the worst slack of the classes, $all_worst ps, is not the timer's, [picoseconds $timer_worst] ps"
}
if {[llength $unclassified]} {
    problem "[llength $unclassified] endpoints in no class, first: [join [lrange $unclassified 0 9] {, }]"
}
if {[llength $doubled]} {
    problem "[llength $doubled] endpoints in two classes, first: [join [lrange $doubled 0 9] {, }]"
}

# the port-fed cones: worst path from the ports to the endpoints on the named instances
proc endpoints_on {patterns {pin_patterns *}} {
    lmap pin $::endpoints {
        lassign [endpoint_subject $pin] kind subject
        if {$kind ne "-instances" || ![matches $subject $patterns]} continue
        if {![matches [string range [get_full_name $pin] [string length $subject]+1 end] $pin_patterns]} continue
        set pin
    }
}
if {[llength $cones]} {
    say ""
    say [format "%-30s %8s %9s %9s  %-20s %s" cone slack arrival required start end]
    say $rule
}
# one row a cone; its ports and worst endpoint go to cone_paths for the full path in the log
proc cone_row {cone} {
    set label [dict get $cone label]
    set ports [get_ports -quiet [dict get $cone -from]]
    set pins [endpoints_on [dict get $cone -instances]]
    if {![llength $ports] || ![llength $pins]} {
        problem "cone $label: [llength $ports] ports, [llength $pins] endpoints"
        return
    }
    set path [worst_path $ports $pins]
    if {$path eq ""} {
        problem "cone $label: no path from [dict get $cone -from] to its [llength $pins] endpoints"
        return
    }
    set slack [picoseconds [get_property $path slack]]
    set endpoint [get_full_name [get_property $path endpoint]]
    say [format "%-30s %8s %9s %9s  %-20s %s" $label $slack [picoseconds [get_property $path arrival]] \
        [picoseconds [get_property $path required]] [get_full_name [get_property $path startpoint]] $endpoint]
    lappend ::summaries [format "paths %s %s cone %s: %s ps at %s" $::level $::stage [string map {" " _} $label] \
        $slack $endpoint]
    lappend ::cone_paths $ports [get_property $path endpoint]
}
set cone_paths {}
foreach cone $cones { cone_row $cone }

# each tile's pin groups: worst slack into them, with the tile's place
proc tile_origin {name} {
    set inst [[ord::get_db_block] findInst $name]
    lmap dbu [$inst getLocation] { format %.0f [ord::dbu_to_microns $dbu] }
}
proc tile_names {} {
    set tiles {}
    foreach group $::tile_groups {
        foreach cell [get_cells [dict get $group -instances]] { lappend tiles [get_full_name $cell] }
    }
    lsort -dictionary -unique $tiles
}
# one row a tile; group_worst keeps each group's worst slack and tile
proc tile_row {tile} {
    upvar #0 group_worst group_worst
    set row [format "%-10s %10s " $tile [join [tile_origin $tile] ,]]
    foreach group $::tile_groups {
        set key [dict get $group key]
        lassign [class_figures [endpoints_on [list $tile] [dict get $group -pins]]] - - worst - - worst_pin
        if {$worst eq ""} {
            problem "tile $tile: no timed endpoint among its $key pins ([dict get $group -pins])"
            append row [format " %10s %-22s" - -]
            continue
        }
        append row [format " %10s %-22s" [picoseconds $worst] [string range $worst_pin [string length $tile]+1 end]]
        if {![info exists group_worst($key)] || $worst < [lindex $group_worst($key) 0]} {
            set group_worst($key) [list $worst $tile]
        }
    }
    return $row
}
if {[llength $tile_groups]} {
    say ""
    say [format "%-10s %10s  %s" tile "origin um" [join [lmap group $tile_groups {
        format "%10s %-22s" [dict get $group key] "worst pin"
    }] " "]]
    say $rule
    foreach tile [tile_names] { say [tile_row $tile] }
    foreach group $tile_groups {
        set key [dict get $group key]
        if {![info exists group_worst($key)]} continue
        set worst $group_worst($key)
        lappend summaries [format "paths %s %s tiles %s: worst %s ps at %s" $level $stage $key \
            [picoseconds [lindex $worst 0]] [lindex $worst 1]]
    }
}

say ""
foreach line $summaries { say $line }

# the cones' worst paths in full, in the log
foreach {ports endpoint} $cone_paths {
    report_checks -from $ports -to $endpoint -path_delay max -digits 1 -format full_clock_expanded
}
finish
