# Where the top's port budgets count from, and what the port-fed cones keep, in one session at one
# corner of the functional mode (make grade-port-reference). The top's constraints set each port
# delay against the register nearest the mean clock arrival of the core clock; which registers
# that mean takes in depends on the timing model:
#   PORTREF_MODEL=top   the top's netlist with the tile's Liberty view, as sign-off times the top:
#                       the mean is over the top's own registers
#   PORTREF_MODEL=flat  the top linked with every tile's netlist, as the project's flat timing check
#                       times it: the mean is over top and tile registers
# Both models report the two means (the top model has no tile registers to count), the
# register the constraints chose and the clock arrival at each pin of PORTREF_PINS, the worst
# setup (SS) or hold (FF) slack from the ports of each port-fed cone of checks/path_class_table.tcl
# to its endpoints, and the same to the outputs eq_*. It fails (exit 1) when an input is missing,
# no clock arrival is read, or a cone or the outputs find no path.
set corner $::env(PORTREF_CORNER)
set model $::env(PORTREF_MODEL)
set measure_prefix "portref $corner $model"
source [file join [file dirname [info script]] measure.tcl]
proc picoseconds {seconds} {
    expr {$seconds * 1e12}
}

if {$model ni {top flat}} {
    problem "PORTREF_MODEL is $model, neither top nor flat"
    finish
}
if {$corner ni {SS FF}} {
    problem "PORTREF_CORNER is $corner, neither SS nor FF"
    finish
}

# the cones of the table, for the top only
set cones {}
proc path_class {args} {}
proc tile_pin_group {args} {}
proc path_cone {design label args} {
    if {$design eq "feq_top"} { lappend ::cones [dict merge [dict create label $label] $args] }
}
need $::env(PORTREF_TABLE)
source $::env(PORTREF_TABLE)

foreach lib $::env(PORTREF_LIBS) {
    need $lib
    read_liberty $lib
}
if {$model eq "top"} {
    need $::env(PORTREF_TILE_LIB)
    read_liberty $::env(PORTREF_TILE_LIB)
} else {
    need $::env(PORTREF_TILE_NETLIST)
    read_verilog $::env(PORTREF_TILE_NETLIST)
}
# the constraints read on the built tree, whose mean arrival the port budgets count from
load_timed_top $::env(PORTREF_TOP_NETLIST) $::env(PORTREF_SDC) $::env(PORTREF_TOP_SPEF)
if {$model eq "flat"} {
    need $::env(PORTREF_TILE_SPEF)
    foreach tile [get_cells u_tile_*] {
        read_spef -path [get_full_name $tile] $::env(PORTREF_TILE_SPEF)
    }
}

# each register's clock arrival, midway between its early and late figure, as the flat check takes it
proc arrival {pin} {
    set head "(clk_core ^) r "
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}
set top_sum 0.0
set top_count 0
set tile_sum 0.0
set tile_count 0
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
    set at [arrival $pin]
    if {$at eq ""} {
        problem "no clock arrival at [get_full_name $pin]"
        finish
    }
    if {[string match u_tile_* [get_full_name $pin]]} {
        set tile_sum [expr {$tile_sum + $at}]
        incr tile_count
    } else {
        set top_sum [expr {$top_sum + $at}]
        incr top_count
    }
}
if {!$top_count} {
    problem "no register of the top on clk_core"
    finish
}
if {$model eq "flat" && !$tile_count} {
    problem "no tile register on clk_core in the flat model"
    finish
}
set top_mean [expr {$top_sum / $top_count}]
say [format "mean arrival over the top's %d registers: %.1f ps" $top_count $top_mean]
if {$tile_count} {
    set all_mean [expr {($top_sum + $tile_sum) / ($top_count + $tile_count)}]
    say [format "mean arrival over %d registers, %d in tiles: %.1f ps, %+.1f ps from the top's" \
        [expr {$top_count + $tile_count}] $tile_count $all_mean [expr {$all_mean - $top_mean}]]
}

# the register the constraints chose: the pin among the words that at_mean_arrival gave them
set reference ""
foreach word $core_reference {
    if {[string match -* $word]} continue
    set pins [get_pins -quiet $word]
    if {[llength $pins] == 1} { set reference [lindex $pins 0] }
}
if {$reference eq ""} {
    problem "no reference pin in the constraints' core reference: $core_reference"
} else {
    set at [arrival $reference]
    if {$at eq ""} {
        problem "no clock arrival at the reference [get_full_name $reference]"
    } else {
        say [format "reference of the port budgets: %s at %.1f ps" [get_full_name $reference] $at]
    }
}

# other references to compare, named by PORTREF_PINS (the top's last repair prints its own)
foreach name [expr {[info exists ::env(PORTREF_PINS)] ? $::env(PORTREF_PINS) : {}}] {
    set pin [get_pins -quiet $name]
    set at [expr {[llength $pin] == 1 ? [arrival $pin] : ""}]
    if {$at eq ""} {
        problem "no clock arrival at $name"
    } else {
        say [format "clock arrival at %s: %.1f ps" $name $at]
    }
}

# each cone: setup at SS, hold at FF, from its ports to the endpoints on its instances
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
foreach cone $cones {
    set label [dict get $cone label]
    set ports [get_ports -quiet [dict get $cone -from]]
    set cells {}
    foreach pattern [dict get $cone -instances] {
        set cells [concat $cells [get_cells -quiet $pattern]]
    }
    if {![llength $ports] || ![llength $cells]} {
        problem "cone $label: [llength $ports] ports, [llength $cells] cells"
        continue
    }
    set paths [find_timing_paths -from $ports -to $cells -path_delay $delay -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        problem "cone $label: no path"
        continue
    }
    set path [lindex $paths 0]
    say [format "cone %-28s %s slack %6.1f ps at %s" $label $check [picoseconds [$path slack]] \
        [get_full_name [$path pin]]]
}

# the outputs against the core clock, setup at SS and hold at FF
set outputs [get_ports -quiet eq_*]
set paths [expr {[llength $outputs] ? [find_timing_paths -to $outputs -path_delay $delay -sort_by_slack -group_path_count 1] : {}}]
if {![llength $paths]} {
    problem "outputs eq_*: [llength $outputs] ports, no path"
} else {
    set path [lindex $paths 0]
    say [format "outputs %-26s %s slack %6.1f ps at %s" eq_* $check [picoseconds [$path slack]] \
        [get_full_name [$path pin]]]
}
finish
