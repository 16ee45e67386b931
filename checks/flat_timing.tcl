# One corner and one mode a session, because with several loaded a generated
# view or latency can mix slow and fast figures, or shift and capture constants.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set failures 0
set judged {}

proc judge {item ok text} {
    global failures corner mode judged
    puts [format "flat %s %-5s %-96s %s" $corner $mode $text [expr {$ok ? "PASS" : "FAIL"}]]
    if {!$ok} { incr failures }
    lappend judged $item
}

proc need {path} {
    if {![file exists $path]} {
        judge input 0 "missing $path"
        return 0
    }
    return 1
}

proc picoseconds {seconds} {
    expr {$seconds * 1e12}
}

# libraries, both netlists, the top linked with every tile
foreach lib $::env(FLAT_LIBS) {
    if {[need $lib]} { read_liberty $lib }
}
foreach path [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_SDC)] {
    if {![need $path]} {
        puts "flat $corner $mode: $failures failures"
        exit 1
    }
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design feq_top
set tiles [lsort -dictionary [lmap cell [get_cells u_tile_*] { get_full_name $cell }]]
judge tiles [expr {[llength $tiles] == 16}] "[llength $tiles] tile instances linked"

# The SDC's port budgets follow the built tree, so the tree counts as built.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# parasitics of the top and of each tile copy
set extracted 1
if {[need $::env(FLAT_TOP_SPEF)]} {
    read_spef $::env(FLAT_TOP_SPEF)
} else {
    set extracted 0
}
if {[need $::env(FLAT_TILE_SPEF)]} {
    foreach tile $tiles {
        read_spef -path $tile $::env(FLAT_TILE_SPEF)
    }
} else {
    set extracted 0
}
if {!$extracted} {
    puts "flat $corner $mode note: the figures below have no extracted parasitics, so they are estimates"
}

# worst setup and hold over every endpoint, with the path in the log
set expected {tiles setup hold tile_hold}
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        judge $check 0 "worst $check over every endpoint: no path reported"
        continue
    }
    set worst [lindex $ends 0]
    set slack [picoseconds [$worst slack]]
    set endpoint [get_full_name [$worst pin]]
    report_checks -path_delay $delay -to [$worst pin] -digits 1 -format full_clock_expanded
    report_worst_slack -$delay -digits 1
    judge $check [expr {$slack >= 0}] [format "worst %s over every endpoint: %.1f ps at %s (%s)" \
        $check $slack $endpoint [$worst path_group_name]]
    foreach end $ends {
        puts [format "flat %s %s note: worst %s in group %s: %.1f ps at %s" $corner $mode $check \
            [$end path_group_name] [picoseconds [$end slack]] [get_full_name [$end pin]]]
    }
}

# hold into the tiles alone, against the tile's own sign-off
set tile_endpoints [lmap pin [sta::endpoints] {
    if {![string match u_tile_* [get_full_name $pin]]} continue
    set pin
}]
set ends [find_timing_paths -path_delay min -to $tile_endpoints -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
if {[llength $ends]} {
    set worst [lindex $ends 0]
    report_checks -path_delay min -to [$worst pin] -digits 1 -format full_clock_expanded
    judge tile_hold [expr {[picoseconds [$worst slack]] >= 0}] [format "worst hold over the %d endpoints inside tiles: %.1f ps at %s" \
        [llength $tile_endpoints] [picoseconds [$worst slack]] [get_full_name [$worst pin]]]
} else {
    judge tile_hold 0 "worst hold inside tiles: no path reported over [llength $tile_endpoints] endpoints"
}

# The tile budgets and the clock targets are those of capture at speed; in shift
# mode the scan muxes select SI, so these paths do not exist there.
if {$mode ne "func"} {
    puts "flat $corner $mode note: the paths into the tiles, insertion and skew are judged in the functional mode only"
} else {
    lappend expected tile_registers tile_gates insertion skew

    # paths from the top's distribution registers into every tile register and clock gate
    set tile_registers [lsearch -all -inline -glob [lmap pin [all_registers -data_pins] { get_full_name $pin }] u_tile_*]
    judge tile_registers [expr {[llength $tile_registers] > 0}] "[llength $tile_registers] data pins of tile registers"
    set sources [list \
        "P0 valid" [get_cells {p0_valid$_SDFF_PP0_}] \
        "broadcast register" [get_cells {u_adapt.u_store.g_coefficient*.broadcast*}] \
        "commit register" [get_cells {u_adapt.u_store.coef_commit$_SDFF_PP1_}]]
    set tile_gates [lsearch -all -inline -glob [lmap cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
        get_full_name $cell
    }] u_tile_*]
    judge tile_gates [expr {[llength $tile_gates] > 0}] "[llength $tile_gates] clock gates in the tiles"
    set endpoints [concat [get_pins $tile_registers] [get_pins [lmap gate $tile_gates { string cat $gate /ENA }]]]
    foreach {name cells} $sources {
        foreach {check delay} {setup max hold min} {
            lappend expected "$name $check"
            if {![llength $cells]} {
                judge "$name $check" 0 "$name: no such register in the top netlist"
                continue
            }
            with_output_to_variable text {
                report_checks -from $cells -to $endpoints -path_delay $delay -digits 1 -format full_clock_expanded
            }
            puts $text
            if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
                judge "$name $check" 0 "$name to the tiles, $check: no path reported"
                continue
            }
            judge "$name $check" [expr {$slack >= 0}] \
                [format "%s (%d cells) to the tiles, %s slack %.1f ps" $name [llength $cells] $check $slack]
        }
    }

    # clock insertion and skew over the core registers of top and tiles together
    # Each register's arrival is taken midway between its early and late figure.
    # The history SRAMs are no registers and are listed apart.
    set arrivals {}
    set memories {}
    set head "(clk_core ^) r "
    foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
        set cell [$pin instance]
        with_output_to_variable text { report_arrival -digits 3 $pin }
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            judge insertion 0 "no clock arrival at [get_full_name $pin]"
            break
        }
        set arrival [list [get_full_name $pin] [expr {($early + $late) / 2}]]
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
            lappend memories $arrival
        } else {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals]} {
        set sorted [lsort -real -index 1 $arrivals]
        lassign [lindex $sorted end] latest_pin latest
        lassign [lindex $sorted 0] earliest_pin earliest
        set in_tiles [llength [lsearch -all -glob -index 0 $arrivals u_tile_*]]
        judge insertion [expr {$latest <= 595}] [format "insertion from clk_core over %d registers (%d in tiles): %.1f ps at %s" \
            [llength $arrivals] $in_tiles $latest $latest_pin]
        judge skew [expr {$latest - $earliest <= 100}] [format "skew over them: %.1f ps (earliest %.1f ps at %s)" \
            [expr {$latest - $earliest}] $earliest $earliest_pin]
    } else {
        judge insertion 0 "no clk_core register found"
    }
    foreach memory [lsort -real -index 1 $memories] {
        puts [format "flat %s %s note: SRAM clock pin %s at %.1f ps" $corner $mode {*}$memory]
    }
}

# Every verdict above must have been given; a missing one fails the run.
# Seen to fail with the core clock period cut to 500 ps in a copy of the
# functional constraints: 4 failures at SS (worst setup -473.2 ps), 1 at FF.
foreach item $expected {
    if {[lsearch -exact $judged $item] < 0} {
        judge $item 0 "no verdict for $item"
    }
}
puts "flat $corner $mode: $failures failures"
exit [expr {$failures ? 1 : 0}]
