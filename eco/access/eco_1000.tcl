source $::env(FLOW_LIB)/setup.tcl
foreach lib [concat $::env(FF_LIBS) [macro_libs FF]] {
    read_liberty $lib
}

read_db $::env(ACCESS_START)
set ::clock_tree_built 1
load_settings
load_modes

set block [ord::get_db_block]
set db [ord::get_db]
set_global_routing_layer_adjustment $::env(ROUTE_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental

# netlist queries
# bus bits are escaped in the database, so names are matched without their backslashes
proc find_inst {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "access: $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "access: [$inst getName]/$pin is not connected"
    }
    $iterm getNet
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc input_nets {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend result [$iterm getNet]
        }
    }
    return $result
}

proc load_pins {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend result $iterm
        }
    }
    return $result
}

proc pins_on {inst net} {
    set result {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
            lappend result $iterm
        }
    }
    return $result
}

proc master_of {inst} {
    [$inst getMaster] getName
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error "access: $message"
    }
}

# the request's fields and their next-state gates
set field_regs {}
foreach bit {0 1 2 3 4 5} {
    lappend field_regs [find_inst "u_regbank.request_index_q\\\[$bit\\\]*"]
}
lappend field_regs [find_inst {u_regbank.request_write_q*}]
set field_gates [lmap reg $field_regs {driver [pin_net $reg D]}]
foreach reg $field_regs gate $field_gates {
    require {$gate ne "NULL" && [regexp {^(AO32|AO21|AND2)x} [master_of $gate]]} \
        "[$reg getName] has next state [expr {$gate eq "NULL" ? "NULL" : [master_of $gate]}]"
}

# hold enable: the one input that all seven gates share, an inverter of the load enable
set shared {}
foreach net [lsort -unique [input_nets [lindex $field_gates 0]]] {
    set everywhere 1
    foreach gate $field_gates {
        if {$net ni [input_nets $gate]} {
            set everywhere 0
        }
    }
    if {$everywhere} {
        lappend shared $net
    }
}
require {[llength $shared] == 1} "the request's next-state gates share [llength $shared] inputs"
set hold_enable [lindex $shared 0]
set hold_inverter [driver $hold_enable]
require {$hold_inverter ne "NULL" && [regexp {^INVx} [master_of $hold_inverter]]} \
    "[$hold_enable getName] is not driven by an inverter"

# load enable E = OR2(L, R), with L the load condition and R the fabric reset
set enable [pin_net $hold_inverter A]
set enable_gate [driver $enable]
require {$enable_gate ne "NULL" && [regexp {^OR2x} [master_of $enable_gate]]} \
    "[$enable getName] is not driven by an OR2"
set load ""
set reset ""
foreach net [input_nets $enable_gate] {
    set gate [driver $net]
    if {$gate ne "NULL" && [regexp {^AND[2-5]x} [master_of $gate]]} {
        set load $net
    } else {
        set reset $net
    }
}
require {$load ne "" && $reset ne ""} "no load condition and reset at [$enable_gate getName]"

# the load condition must already hold "not in reset", so it can stand in for E alone
set load_out_of_reset 0
foreach net [input_nets [driver $load]] {
    set gate [driver $net]
    if {$gate ne "NULL" && [regexp {^INVx} [master_of $gate]] && [pin_net $gate A] eq $reset} {
        set load_out_of_reset 1
    }
}
require {$load_out_of_reset} "[$load getName] does not include the inverse of [$reset getName]"

# every load of the hold enable is a field gate, so its inverter can follow L instead of E
foreach iterm [load_pins $hold_enable] {
    require {[$iterm getInst] in $field_gates} "[$hold_enable getName] also feeds [pin_name $iterm]"
}

# index bits 0 to 4 take E on one pin each, bit 5 and the write flag on none
set enable_pins {}
foreach gate $field_gates {
    set pins [pins_on $gate $enable]
    require {[llength $pins] <= 1} "[$gate getName] has [llength $pins] pins on [$enable getName]"
    set enable_pins [concat $enable_pins $pins]
}
require {[llength $enable_pins] == 5} "[llength $enable_pins] field pins on [$enable getName], 5 expected"
foreach name {enable load reset hold_enable} {
    puts "access: $name = [[set $name] getName]"
}

# stale window bit 0 and the latency register
set window_reg [find_inst {u_adapt.u_store.window\[0\]*}]
set window_gate [driver [pin_net $window_reg D]]
require {$window_gate ne "NULL" && [regexp {^AO32x} [master_of $window_gate]]} \
    "[$window_reg getName] has no AO32 next state"
set latency_qn {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
    lappend latency_qn [pin_net [find_inst "u_core_regs.latency_q\\\[$bit\\\]*"] QN]
}
set latency_0 [pin_net $window_gate A2]
set latency_inverter [driver $latency_0]
require {[pin_net $window_gate A3] eq $latency_0} "[$window_gate getName] A2 and A3 differ"
require {$latency_inverter ne "NULL" && [regexp {^INVx} [master_of $latency_inverter]] && [pin_net $latency_inverter A] eq [lindex $latency_qn 0]} \
    "[$latency_0 getName] is not latency_q\[0\] through one inverter"
puts "access: latency_0 = [$latency_0 getName]"

# edits
set new_cells {}
proc add_cell {name master} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "access: cannot add $name"
    }
    lappend ::new_cells $inst
    return $inst
}

set changed {}
proc move_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        lappend ::changed [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::changed $net
}

proc connect {inst pins} {
    foreach {pin net} $pins {
        move_pin [$inst findITerm $pin] $net
    }
}

# request fields load on L alone and hold otherwise, so the fabric reset leaves them as they are
foreach iterm $enable_pins {
    puts "access: moves [pin_name $iterm] from [$enable getName] to [$load getName]"
    move_pin $iterm $load
}
puts "access: moves [$hold_inverter getName]/A from [$enable getName] to [$load getName]"
move_pin [$hold_inverter findITerm A] $load

# window bit 0 loads latency[0] | (latency[11:1] == 0), from the QN outputs of latency_q
set cell_suffix _ASAP7_75t_R
set zero_low [odb::dbNet_create $block u_adapt.u_store.latency_zero_low]
set zero_high [odb::dbNet_create $block u_adapt.u_store.latency_zero_high]
set window_load [odb::dbNet_create $block u_adapt.u_store.window_load_0]
connect [add_cell access_eco.latency_zero_low AND5x1$cell_suffix] \
    [list A [lindex $latency_qn 1] B [lindex $latency_qn 2] C [lindex $latency_qn 3] D [lindex $latency_qn 4] E [lindex $latency_qn 5] Y $zero_low]
connect [add_cell access_eco.latency_zero_high AND5x1$cell_suffix] \
    [list A [lindex $latency_qn 6] B [lindex $latency_qn 7] C [lindex $latency_qn 8] D [lindex $latency_qn 9] E [lindex $latency_qn 10] Y $zero_high]
connect [add_cell access_eco.window_load_0 AO31x2$cell_suffix] \
    [list A1 $zero_low A2 $zero_high A3 [lindex $latency_qn 11] B $latency_0 Y $window_load]
connect $window_gate [list A2 $window_load A3 $window_load]

# placement
# Each new cell goes onto the nearest run of fillers wide enough for it, at the centre of the
# cells it connects to. Only those fillers go, and the rest of the run is filled again later.
set fill_masters $::env(FILL_CELLS)
set fillers [dict create]
foreach inst [$block getInsts] {
    if {[master_of $inst] in $fill_masters} {
        set box [$inst getBBox]
        dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
foreach y [dict keys $fillers] {
    dict set fillers $y [lsort -integer -index 0 [dict get $fillers $y]]
}
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

proc anchor {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other_pin [$net getITerms] {
            set other [$other_pin getInst]
            if {$other ne $inst && $other ni $::new_cells} {
                set box [$other getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set removed_fillers {}
foreach inst $new_cells {
    lassign [anchor $inst] x y
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {row_y run} $fillers {
        if {abs($row_y - $y) > 20000} {
            continue
        }
        set count [llength $run]
        for {set first 0} {$first < $count} {incr first} {
            set start [lindex $run $first 0]
            if {abs($start - $x) > 20000} {
                continue
            }
            set end $start
            set last $first
            while {$last < $count && [lindex $run $last 0] == $end && $end - $start < $width} {
                set end [lindex $run $last 1]
                incr last
            }
            if {$end - $start >= $width} {
                set cost [expr {abs($start - $x) + abs($row_y - $y)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $row_y $first $last $start]
                }
            }
        }
    }
    if {$best eq ""} {
        error "access: no free row near [$inst getName]"
    }
    lassign $best cost row_y first last start
    set run [dict get $fillers $row_y]
    foreach entry [lrange $run $first [expr {$last - 1}]] {
        set filler [lindex $entry 2]
        lappend removed_fillers "[$filler getName] ([master_of $filler])"
        odb::dbInst_destroy $filler
    }
    dict set fillers $row_y [lreplace $run $first [expr {$last - 1}]]
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation $start $row_y
    $inst setPlacementStatus PLACED
    puts [format "access: placed %s at %.3f %.3f" [$inst getName] [expr {$start / 1000.0}] [expr {$row_y / 1000.0}]]
}

# legalize with every start cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
    puts [format "access: legal %s at %.3f %.3f" [$inst getName] [expr {[[$inst getBBox] xMin] / 1000.0}] [expr {[[$inst getBBox] yMin] / 1000.0}]]
}

# reroute every net whose pins changed
set touched {}
foreach net $changed {
    if {[$net getSigType] in {SIGNAL CLOCK} && $net ni $touched} {
        lappend touched $net
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "access: [llength $new_cells] cells added, [llength $removed_fillers] fillers removed, [llength $touched] nets changed"
foreach filler $removed_fillers {
    puts "access: removed filler $filler"
}
puts "access: nets rerouted: [lsort [lmap net $touched {$net getName}]]"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build/reports/6_final.drc.rpt -verbose 0
check_wiring

# fill, supplies and the layout, ahead of extraction
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
save_stage 6_final
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage 6_final
report_scenes 6_final
