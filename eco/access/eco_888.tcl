source $::env(FLOW_LIB)/setup.tcl

# The scratch session reads the armed top's final DEF, not its database: every net that the
# change does not touch becomes a special net with its own shapes, so that the router can
# neither move nor reroute it, and only the changed nets' wiring is taken back into the DEF.
read_def $::env(ACCESS_START_DEF)
set block [ord::get_db_block]
set shape_itr [odb::dbWireShapeItr]
set shape [odb::dbShape]

# netlist queries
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
    [$inst findITerm $pin] getNet
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc master_of {inst} {
    [$inst getMaster] getName
}

proc expect_master {inst pattern what} {
    if {$inst eq "NULL" || ![string match $pattern [master_of $inst]]} {
        set found [expr {$inst eq "NULL" ? "nothing" : "[$inst getName] ([master_of $inst])"}]
        error "access: $what is $found, not $pattern"
    }
}

proc input_pins {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend result $iterm
        }
    }
    return $result
}

proc input_nets {inst} {
    lsort -unique [lmap iterm [input_pins $inst] {$iterm getNet}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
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

proc repeater_kind {inst} {
    set master [master_of $inst]
    if {[string match INV* $master]} { return inverter }
    if {[string match BUF* $master]} { return buffer }
    return ""
}

# a register output and every copy of it behind buffers and inverters, as {net inverted} pairs
proc copies {net inverted} {
    set result [list [list $net $inverted]]
    foreach iterm [load_pins $net] {
        set kind [repeater_kind [$iterm getInst]]
        if {$kind ne ""} {
            set flip [expr {$kind eq "inverter" ? !$inverted : $inverted}]
            set result [concat $result [copies [output_net [$iterm getInst]] $flip]]
        }
    }
    return $result
}

proc is_copy {net_copies net inverted} {
    foreach pair $net_copies {
        if {[lindex $pair 0] eq $net && [lindex $pair 1] == $inverted} { return 1 }
    }
    return 0
}

# layers of a net's wires and vias
proc wire_layers {net} {
    set layers [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    $::shape_itr begin $wire
    while {[$::shape_itr next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            if {$via eq "NULL"} { set via [$::shape getVia] }
            foreach box [$via getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        } else {
            dict set layers [[$::shape getTechLayer] getName] 1
        }
    }
    lsort -dictionary [dict keys $layers]
}

# layers that the change must not touch
set frozen_layers {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8 V9}
proc below_m5 {net} {
    foreach layer [wire_layers $net] {
        if {$layer in $::frozen_layers} { return 0 }
    }
    return 1
}

# request fields: the enable and its inverse at the six index gates
set index_gates {}
foreach bit {0 1 2 3 4 5} {
    set gate [driver [pin_net [find_inst "u_regbank.request_index_q\\\[$bit\\\]*"] D]]
    expect_master $gate AO32* "the next state gate of request_index_q\[$bit\]"
    lappend index_gates $gate
}
if {[llength [lsort -unique $index_gates]] != 6} {
    error "access: the six index bits do not have six next state gates"
}
set write_gate [driver [pin_net [find_inst {u_regbank.request_write_q*}] D]]
expect_master $write_gate AO21* "the next state gate of request_write_q"

set shared {}
foreach net [input_nets [lindex $index_gates 0]] {
    set everywhere 1
    foreach gate $index_gates {
        if {$net ni [input_nets $gate]} { set everywhere 0 }
    }
    if {$everywhere} { lappend shared $net }
}

# the inverse of the enable is the shared input that an inverter makes from another shared input
set enable ""
set enable_n ""
foreach net $shared {
    set gate [driver $net]
    if {$gate ne "NULL" && [repeater_kind $gate] eq "inverter" && [[lindex [input_pins $gate] 0] getNet] in $shared} {
        set enable_n $net
        set enable [[lindex [input_pins $gate] 0] getNet]
        set enable_inverter $gate
    }
}
if {$enable_n eq ""} {
    error "access: no inverted enable among the index gates' shared inputs"
}
if {$enable_n ni [input_nets $write_gate]} {
    error "access: the write gate does not read the inverted enable [$enable_n getName]"
}

# The inverted enable may only feed the seven request gates, because its inverter is moved
# from the enable to the load condition.
set request_gates [concat $index_gates [list $write_gate]]
foreach iterm [load_pins $enable_n] {
    if {[$iterm getInst] ni $request_gates} {
        error "access: [$enable_n getName] also feeds [[$iterm getInst] getName]"
    }
}

# the enable is the load condition or the bank's reset: the load's gate ANDs a not-in-reset copy
set enable_gate [driver $enable]
expect_master $enable_gate OR2* "the driver of the enable [$enable getName]"
set load ""
foreach net [input_nets $enable_gate] {
    set gate [driver $net]
    if {$gate ne "NULL" && [string match AND* [master_of $gate]]} {
        if {$load ne ""} {
            error "access: both inputs of [$enable_gate getName] come from AND gates"
        }
        set load $net
    }
}
if {$load eq ""} {
    error "access: no input of [$enable_gate getName] comes from an AND gate"
}
foreach net [input_nets $enable_gate] {
    if {$net ne $load} { set bank_reset $net }
}
set reset_copies [copies $bank_reset 0]
set out_of_reset ""
foreach net [input_nets [driver $load]] {
    if {[is_copy $reset_copies $net 1]} {
        set out_of_reset $net
    }
}
if {$out_of_reset eq ""} {
    error "access: the load condition [$load getName] does not read the inverse of [$bank_reset getName]"
}

# the index gates' enable pins, which move to the load condition
set enable_pins {}
foreach gate $index_gates {
    foreach iterm [input_pins $gate] {
        if {[$iterm getNet] eq $enable} {
            lappend enable_pins $iterm
        }
    }
}
if {[llength $enable_pins] != 6} {
    error "access: [llength $enable_pins] index gate pins on the enable, not six"
}

# stale window: bit 0's gate and its latency[0] pins
set window_gate [driver [pin_net [find_inst {u_adapt.u_store.window\[0\]*}] D]]
expect_master $window_gate AO32* "the next state gate of window\[0\]"
set latency_regs {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
    lappend latency_regs [find_inst "u_core_regs.latency_q\\\[$bit\\\]*"]
}

# every register has only QN, so each copy list starts inverted
set latency0_copies [copies [pin_net [lindex $latency_regs 0] QN] 1]
set latency0_pins {}
foreach iterm [input_pins $window_gate] {
    if {[is_copy $latency0_copies [$iterm getNet] 0]} {
        lappend latency0_pins $iterm
    }
}
if {[llength $latency0_pins] == 0} {
    error "access: [$window_gate getName] reads no true copy of latency_q\[0\]"
}
set latency0 [[lindex $latency0_pins 0] getNet]
foreach iterm $latency0_pins {
    if {[$iterm getNet] ne $latency0} {
        error "access: [$window_gate getName] reads latency_q\[0\] on two nets"
    }
}

# A bit is read on a copy below M5: the inverted one (1 when the bit is 0) if there is one,
# else the true one.
proc latency_tap {reg bit} {
    set first_true ""
    foreach pair [copies [pin_net $reg QN] 1] {
        lassign $pair net inverted
        if {![below_m5 $net]} { continue }
        if {$inverted} {
            return [list $net zero]
        }
        if {$first_true eq ""} { set first_true $net }
    }
    if {$first_true eq ""} {
        error "access: no copy of latency_q\[$bit\] below M5"
    }
    return [list $first_true any]
}

set taps {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
    lappend taps [latency_tap [lindex $latency_regs $bit] $bit]
}

foreach name {enable enable_n load bank_reset out_of_reset latency0} {
    puts "access: $name = [[set $name] getName]"
}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
    lassign [lindex $taps $bit] net form
    puts "access: latency_q\[$bit\] tap [$net getName] ([expr {$form eq "zero" ? "inverted" : "true"}])"
}
puts "access: index gates [lmap gate $index_gates {$gate getName}], write gate [$write_gate getName]"
puts "access: enable inverter [$enable_inverter getName], window gate [$window_gate getName] pins [lmap iterm $latency0_pins {[$iterm getMTerm] getName}]"

# spares of the south group, beside the register bank and the core registers: the free one of
# each kind nearest to the pins that it will join, with tie nets that lie below M5
set used_spares {}
proc spare_near {master points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    set best {}
    foreach inst [$::block getInsts] {
        if {![string match spare_south_* [$inst getName]] || [master_of $inst] ne $master} { continue }
        if {$inst in $::used_spares || [output_net $inst] ne "NULL"} { continue }
        set tied_below_m5 1
        foreach iterm [input_pins $inst] {
            if {![below_m5 [$iterm getNet]]} { set tied_below_m5 0 }
        }
        if {!$tied_below_m5} { continue }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq ""} {
        error "access: no free $master in the south group"
    }
    set inst [lindex $best 1]
    lappend ::used_spares $inst
    puts [format "access: spare %s (%s) at %.3f %.3f, %.2f um from its pins" [$inst getName] $master \
        [expr {[[$inst getBBox] xMin] / 1000.0}] [expr {[[$inst getBBox] yMin] / 1000.0}] [expr {[lindex $best 0] / 1000.0}]]
    return $inst
}

proc inst_point {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Edits: a pin leaves its old net, which is then changed too. The layers of each net are taken
# before its first edit.
set changed [dict create]
set layers_before [dict create]
proc move_pin {iterm net} {
    set old [$iterm getNet]
    foreach touched [list $old $net] {
        if {$touched ne "NULL" && ![dict exists $::layers_before [$touched getName]]} {
            dict set ::layers_before [$touched getName] [wire_layers $touched]
        }
    }
    if {$old ne "NULL"} {
        dict set ::changed [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::changed [$net getName] $net
}

proc connect {inst pins} {
    foreach {pin net} $pins {
        move_pin [$inst findITerm $pin] $net
    }
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# request fields: loaded only by an accepted address phase, and held in reset
foreach iterm $enable_pins {
    move_pin $iterm $load
}
move_pin [lindex [input_pins $enable_inverter] 0] $load

# Window load value: latency[0] | (latency[11:1] == 0). Each term is {net form bits point depth}:
# a zero term is 1 when all its bits are 0, an any term when one of them is 1. Two zero terms give
# an any term by a NAND2 and two any terms a zero term by a NOR2, the shallowest pair first, and
# only a zero term left without a partner is inverted.
set cell_suffix _ASAP7_75t_R
proc term_gate {master inputs form} {
    set gate [spare_near $master$::cell_suffix [lmap term $inputs {lindex $term 3}]]
    set bits [lsort -integer [concat {*}[lmap term $inputs {lindex $term 2}]]]
    set net [new_net access_eco_latency_${form}_[join $bits _]]
    set depth [tcl::mathfunc::max {*}[lmap term $inputs {lindex $term 4}]]
    foreach pin {A B} term $inputs {
        if {$term ne ""} {
            move_pin [$gate findITerm $pin] [lindex $term 0]
        }
    }
    move_pin [$gate findITerm Y] $net
    list $net $form $bits [inst_point $gate] [expr {$depth + 1}]
}

proc term_point {net} {
    inst_point [driver $net]
}

# the two shallowest terms of a form, in list order on equal depth
proc shallowest_pair {terms form} {
    set found {}
    foreach index [lsearch -all -index 1 $terms $form] {
        lappend found [list $index [lindex $terms $index 4]]
    }
    if {[llength $found] < 2} { return {} }
    lrange [lsort -integer -index 1 $found] 0 1
}

set terms {}
foreach bit {1 2 3 4 5 6 7 8 9 10 11} {
    lassign [lindex $taps $bit] net form
    lappend terms [list $net $form $bit [term_point $net] 0]
}
while {!([llength $terms] <= 2 && [lsearch -index 1 $terms zero] < 0)} {
    set best {}
    foreach form {zero any} {
        set pair [shallowest_pair $terms $form]
        if {$pair eq {}} { continue }
        set depth [expr {max([lindex $pair 0 1], [lindex $pair 1 1])}]
        set first [expr {min([lindex $pair 0 0], [lindex $pair 1 0])}]
        if {$best eq {} || $depth < [lindex $best 1] || ($depth == [lindex $best 1] && $first < [lindex $best 2])} {
            set best [list $form $depth $first [lsort -integer [list [lindex $pair 0 0] [lindex $pair 1 0]]]]
        }
    }
    if {$best eq {}} {
        set index [lsearch -index 1 $terms zero]
        set term [lindex $terms $index]
        set terms [lreplace $terms $index $index]
        lappend terms [term_gate INVx2 [list $term] any]
        continue
    }
    lassign $best form depth first indices
    set inputs [lmap index $indices {lindex $terms $index}]
    set terms [lreplace [lreplace $terms [lindex $indices 1] [lindex $indices 1]] [lindex $indices 0] [lindex $indices 0]]
    if {$form eq "zero"} {
        lappend terms [term_gate NAND2x1 $inputs any]
    } else {
        lappend terms [term_gate NOR2x1 $inputs zero]
    }
}

lassign [lindex $taps 0] bit0 bit0_form
set bit0_term [list $bit0 $bit0_form 0 [term_point $bit0] 0]
if {$bit0_form eq "any"} {
    set bit0_term [term_gate INVx2 [list $bit0_term] zero]
}
set window_load [new_net access_eco_window_load_0]
set window_point [inst_point $window_gate]
if {[llength $terms] == 1} {
    set load_gate [spare_near NAND2x1$cell_suffix [list [lindex $terms 0 3] [lindex $bit0_term 3] $window_point]]
    connect $load_gate [list A [lindex $terms 0 0] B [lindex $bit0_term 0] Y $window_load]
} else {
    set load_gate [spare_near OAI21x1$cell_suffix [list [lindex $terms 0 3] [lindex $terms 1 3] [lindex $bit0_term 3] $window_point]]
    connect $load_gate [list A1 [lindex $terms 0 0] A2 [lindex $terms 1 0] B [lindex $bit0_term 0] Y $window_load]
}
foreach iterm $latency0_pins {
    move_pin $iterm $window_load
}

# a net that changes must lie wholly below M5, since its old wiring is removed
foreach name [dict keys $changed] {
    foreach layer [dict get $layers_before $name] {
        if {$layer in $frozen_layers} {
            error "access: $name had shapes on $layer before the change"
        }
    }
}

puts "access: [llength $used_spares] spares used: [lmap inst $used_spares {$inst getName}]"
puts "access: [dict size $changed] nets changed: [lsort -dictionary [dict keys $changed]]"

# hold every other net: its wires and vias become special wires of a special net
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shape_itr begin $wire
        while {[$shape_itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set box [$via getBBox]
                set x [expr {([$shape xMin] + [$shape xMax] - [$box xMin] - [$box xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax] - [$box yMin] - [$box yMax]) / 2}]
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "access: $held nets held as special nets"

# the changed nets lose their old wires and are routed again below M5
set routed {}
foreach name [lsort -dictionary [dict keys $changed]] {
    set net [dict get $changed $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend routed $name
}
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $build/reports/eco_route.drc.rpt -verbose 1

# the changed nets for the splice, and their layers before and after
set changed_file [open $build/access_changed_nets.txt w]
set table [open $build/reports/access_layers.rpt w]
puts $table "net before after"
foreach name $routed {
    set net [$block findNet $name]
    puts $changed_file $name
    set before [expr {[dict exists $layers_before $name] ? [dict get $layers_before $name] : {}}]
    set after [wire_layers $net]
    puts $table "$name [expr {$before eq {} ? "-" : [join $before ,]}] [expr {$after eq {} ? "-" : [join $after ,]}]"
    foreach layer $after {
        if {$layer in $frozen_layers} {
            error "access: $name was routed on $layer"
        }
    }
}
close $table
close $changed_file
set spares_file [open $build/reports/access_spares.rpt w]
foreach inst $used_spares {
    set box [$inst getBBox]
    puts $spares_file [format "%s %s %.3f %.3f" [$inst getName] [master_of $inst] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
close $spares_file
write_def $build/access_scratch.def
