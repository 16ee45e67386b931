# The release 1.3 ECO's changed paths, one corner and one mode a session (make armed-paths).
# The ECO's final netlist with the grade tile's Liberty view, the mode's constraints on the
# built tree and the corner's extracted parasitics, as the top is timed at sign-off. It reports
# the top's worst setup and hold slack, the worst setup and hold slack of the paths through the
# output of each spare in use, and each changed net's load and worst slew (sign-off's electrical
# check judges both against their limits). Times are in ps and loads in fF, the libraries' units.
# It is a measurement for the run record, and judges no slack: it fails (exit 1) when an input is
# missing, a list is empty, a spare or changed net is not found, a spare drives no net, or no
# path runs through one.
set corner $::env(ARMED_PATHS_CORNER)
set mode $::env(ARMED_PATHS_MODE)
set measure_prefix "armed-paths $corner $mode"
source [file join [file dirname [info script]] .. .. checks measure.tcl]

proc tenth {value} {
    format %.1f $value
}
proc lines {path} {
    need $path
    set stream [open $path]
    set text [read $stream]
    close $stream
    lsearch -all -inline -not [split $text "\n"] {}
}

if {$corner ni {SS TT FF}} {
    problem "ARMED_PATHS_CORNER is $corner, not SS, TT or FF"
    finish
}
if {$mode ni {func shift}} {
    problem "ARMED_PATHS_MODE is $mode, neither func nor shift"
    finish
}

foreach lib [concat $::env(ARMED_PATHS_LIBS) [list $::env(ARMED_PATHS_TILE_LIB)]] {
    need $lib
    read_liberty $lib
}
load_timed_top $::env(ARMED_PATHS_NETLIST) $::env(ARMED_PATHS_SDC) $::env(ARMED_PATHS_SPEF)

proc worst {kind args} {
    set paths [find_timing_paths -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -sort_by_slack {*}$args]
    if {[llength $paths] == 0} { return "" }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

foreach kind {setup hold} {
    set result [worst $kind]
    if {$result eq ""} {
        problem "no $kind path in the design"
    } else {
        say [format "worst %-5s %8s ps at %s" $kind [tenth [lindex $result 0]] [lindex $result 1]]
    }
}

# the paths through each spare in use, by the spare's output pin
set spares [lines $::env(ARMED_PATHS_SPARES)]
if {[llength $spares] == 0} { problem "no spare in $::env(ARMED_PATHS_SPARES)" }
foreach line $spares {
    set spare [lindex $line 0]
    set cell [get_cells -quiet $spare]
    if {$cell eq ""} {
        problem "spare $spare is not in the netlist"
        continue
    }
    set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $output] != 1 || [get_nets -quiet -of_objects $output] eq ""} {
        problem "spare $spare has no output on a net"
        continue
    }
    foreach kind {setup hold} {
        set result [worst $kind -through $output]
        if {$result eq ""} {
            problem "no $kind path through [get_full_name $output]"
        } else {
            say [format "through %-28s %-5s %8s ps at %s" [get_full_name $output] $kind \
                [tenth [lindex $result 0]] [lindex $result 1]]
        }
    }
}

# each changed net: its load and the worst slew at its pins
set nets [lines $::env(ARMED_PATHS_NETS)]
if {[llength $nets] == 0} { problem "no changed net in $::env(ARMED_PATHS_NETS)" }
foreach name $nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        problem "changed net $name is not in the netlist"
        continue
    }
    set worst_slew 0
    set worst_pin ""
    foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        problem "changed net $name has [llength $driver] driver pins"
        continue
    }
    say [format "net %-28s load %6.2f fF, worst slew %6s ps at %s" $name \
        [get_property $net capacitance] [tenth $worst_slew] $worst_pin]
}
finish
