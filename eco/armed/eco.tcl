source $::env(FLOW_LIB)/setup.tcl

# The scratch session reads the grade top's final DEF, not its database: every net that the
# change does not touch becomes a special net with its own shapes, so that the router can
# neither move nor reroute it, and only the changed nets' wiring is taken back into the DEF.
read_def $::env(ARMED_START_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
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
        error "armed: $pattern matches [llength $found] instances"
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

proc input_pins {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend result $iterm
        }
    }
    return $result
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc repeater_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} { return inverter }
    if {[string match BUF* $master]} { return buffer }
    return ""
}

# a register output and every copy of it behind buffers and inverters, as {net inverted} pairs
proc copies {net inverted} {
    set result [list [list $net $inverted]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set kind [repeater_kind [$iterm getInst]]
        if {$kind ne ""} {
            set flip [expr {$kind eq "inverter" ? !$inverted : $inverted}]
            set result [concat $result [copies [output_net [$iterm getInst]] $flip]]
        }
    }
    return $result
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

# A tap may only be a net that lies wholly below M5, so that no changed shape reaches the
# frozen layers.
set frozen_layers {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8 V9}
proc below_m5 {net} {
    foreach layer [wire_layers $net] {
        if {$layer in $::frozen_layers} { return 0 }
    }
    return 1
}

proc copy_below_m5 {net_copies want what} {
    foreach pair $net_copies {
        lassign $pair net inverted
        if {$inverted == $want && [below_m5 $net]} {
            return $net
        }
    }
    error "armed: no copy of $what with inversion $want below M5"
}

# registers of the change and the registers they read
set guard_reg [find_inst {u_core_regs.guard_q*}]
set tripped_reg [find_inst {u_core_regs.tripped_q*}]
set freeze_reg [find_inst {u_core_regs.freeze_q*}]
set reset_reg [find_inst {core_rst_n_q*}]
set hold3_reg [find_inst {u_core_regs.hold_data_q\[3\]*}]
set hold4_reg [find_inst {u_core_regs.hold_data_q\[4\]*}]

# every register has only QN, so each copy list starts inverted
set reset_copies [copies [pin_net $reset_reg QN] 1]
set tripped_copies [copies [pin_net $tripped_reg QN] 1]
set hold3_copies [copies [pin_net $hold3_reg QN] 1]
set hold4_copies [copies [pin_net $hold4_reg QN] 1]
set guard_next [pin_net $guard_reg D]
set tripped_next [pin_net $tripped_reg D]
set guard_gate [driver $guard_next]
set freeze_gate [driver [pin_net $freeze_reg D]]

# the reset at the guard's next state gate, in its true polarity (1 out of reset)
set reset ""
foreach iterm [input_pins $guard_gate] {
    set index [lsearch -index 0 $reset_copies [$iterm getNet]]
    if {$index >= 0 && [lindex $reset_copies $index 1] == 0} {
        set reset [$iterm getNet]
    }
}

# the CTRL write, inverted: the input that the next state gates of freeze_q and guard_q share
# besides the reset
set ctrl_write_n ""
foreach iterm [input_pins $guard_gate] {
    set net [$iterm getNet]
    if {$net eq $reset} { continue }
    foreach other [input_pins $freeze_gate] {
        if {[$other getNet] eq $net} {
            set ctrl_write_n $net
        }
    }
}

# The apply rule's gate gives the inverse of freeze after a CTRL write. It is the gate outside
# tripped_q's next state that reads both hold_data_q[4] and tripped_q (inverted).
set tripped_cone [list [driver $tripped_next]]
foreach iterm [input_pins [driver $tripped_next]] {
    lappend tripped_cone [driver [$iterm getNet]]
}
set release_pins {}
foreach pair $hold4_copies {
    lassign $pair net inverted
    if {$inverted} { continue }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[repeater_kind $inst] ne "" || $inst in $tripped_cone} { continue }
        foreach other [input_pins $inst] {
            set index [lsearch -index 0 $tripped_copies [$other getNet]]
            if {$index >= 0 && [lindex $tripped_copies $index 1] == 1} {
                lappend release_pins $iterm
                break
            }
        }
    }
}
if {[llength $release_pins] != 1} {
    error "armed: [llength $release_pins] gates read hold_data_q\[4\] and tripped_q outside tripped_q's next state"
}
set release_pin [lindex $release_pins 0]

set hold3 [copy_below_m5 $hold3_copies 0 {hold_data_q[3]}]
set hold4_n [copy_below_m5 $hold4_copies 1 {hold_data_q[4]}]
foreach name {guard_next tripped_next reset ctrl_write_n hold3 hold4_n} {
    if {[set $name] eq ""} {
        error "armed: $name not found"
    }
    puts "armed: $name = [[set $name] getName]"
}
puts "armed: apply rule gate [[$release_pin getInst] getName] pin [[$release_pin getMTerm] getName] on [[$release_pin getNet] getName]"

# spares of the south group: the free one of each kind nearest to the pins that it will join,
# with a tie net that lies below M5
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
        if {![string match spare_south_* [$inst getName]] || [[$inst getMaster] getName] ne $master} { continue }
        if {$inst in $::used_spares || [output_net $inst] ne "NULL"} { continue }
        set tie [[lindex [input_pins $inst] 0] getNet]
        if {![below_m5 $tie]} { continue }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq ""} {
        error "armed: no free $master in the south group"
    }
    set inst [lindex $best 1]
    lappend ::used_spares $inst
    puts [format "armed: spare %s (%s) at %.3f %.3f, %.2f um from its pins" [$inst getName] $master \
        [expr {[[$inst getBBox] xMin] / 1000.0}] [expr {[[$inst getBBox] yMin] / 1000.0}] [expr {[lindex $best 0] / 1000.0}]]
    return $inst
}

proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_point {net} {
    pin_point [lindex [$net getITerms] 0]
}

# edits: a pin leaves its old net, which is then changed too
set changed [dict create]
proc move_pin {iterm net} {
    set old [$iterm getNet]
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

foreach net [list $guard_next $tripped_next $reset $ctrl_write_n $hold3 $hold4_n [$release_pin getNet]] {
    if {![below_m5 $net]} {
        error "armed: [$net getName] has wires on M5 or above ([wire_layers $net])"
    }
}

set cell_suffix _ASAP7_75t_R
set guard_d [$guard_reg findITerm D]
set tripped_d [$tripped_reg findITerm D]

# guard_q: reset value 1, next = !reset | next of release 1.2
set guard_inverter [spare_near INVx2$cell_suffix [list [net_point $guard_next] [pin_point $guard_d]]]
set guard_nand [spare_near NAND2x1$cell_suffix [list [pin_point $guard_d] [net_point $guard_next]]]
set guard_next_n [new_net armed_eco_guard_next_n]
set guard_next_new [new_net armed_eco_guard_next]

# tripped_q: next = next of release 1.2 & !(CTRL write & !hold_data_q[3])
set tripped_oai [spare_near OAI21x1$cell_suffix [list [net_point $tripped_next] [net_point $ctrl_write_n] [pin_point $tripped_d]]]
set tripped_inverter [spare_near INVx2$cell_suffix [list [pin_point $tripped_d]]]
set tripped_next_n [new_net armed_eco_tripped_next_n]
set tripped_next_new [new_net armed_eco_tripped_next]

# apply rule: the hold_data_q[4] input of the gate becomes hold_data_q[4] | !hold_data_q[3]
set release_nand [spare_near NAND2x1$cell_suffix [list [pin_point $release_pin] [net_point $hold3] [net_point $hold4_n]]]
set release_or_disarm [new_net armed_eco_release_or_disarm]

# layers of the old nets and the spares' tie nets before any edit
set layers_before [dict create]
foreach net [list $guard_next $tripped_next $reset $ctrl_write_n $hold3 $hold4_n [$release_pin getNet]] {
    dict set layers_before [$net getName] [wire_layers $net]
}
foreach inst $used_spares {
    foreach iterm [input_pins $inst] {
        set tie [$iterm getNet]
        dict set layers_before [$tie getName] [wire_layers $tie]
    }
}

connect $guard_inverter [list A $guard_next Y $guard_next_n]
connect $guard_nand [list A $reset B $guard_next_n Y $guard_next_new]
move_pin $guard_d $guard_next_new

connect $tripped_oai [list A1 $ctrl_write_n A2 $hold3 B $tripped_next Y $tripped_next_n]
connect $tripped_inverter [list A $tripped_next_n Y $tripped_next_new]
move_pin $tripped_d $tripped_next_new

connect $release_nand [list A $hold4_n B $hold3 Y $release_or_disarm]
move_pin $release_pin $release_or_disarm

puts "armed: [llength $used_spares] spares used: [lmap inst $used_spares {$inst getName}]"
puts "armed: [dict size $changed] nets changed: [lsort -dictionary [dict keys $changed]]"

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
puts "armed: $held nets held as special nets"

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
set changed_file [open $build/armed_changed_nets.txt w]
set table [open $build/reports/armed_layers.rpt w]
puts $table "net before after"
foreach name $routed {
    set net [$block findNet $name]
    puts $changed_file $name
    set before [expr {[dict exists $layers_before $name] ? [dict get $layers_before $name] : {}}]
    set after [wire_layers $net]
    puts $table "$name [expr {$before eq {} ? "-" : [join $before ,]}] [expr {$after eq {} ? "-" : [join $after ,]}]"
    foreach layer $after {
        if {$layer in $frozen_layers} {
            error "armed: $name was routed on $layer"
        }
    }
}
close $table
close $changed_file
set spares_file [open $build/reports/armed_spares.rpt w]
foreach inst $used_spares {
    set box [$inst getBBox]
    puts $spares_file [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
close $spares_file
write_def $build/armed_scratch.def
