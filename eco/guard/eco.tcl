source $::env(FLOW_LIB)/setup.tcl
foreach lib [concat $::env(FF_LIBS) [macro_libs FF]] {
    read_liberty $lib
}

read_db $::env(GUARD_START)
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
        error "guard: $pattern matches [llength $found] instances"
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

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend result $iterm
        }
    }
    return $result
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

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_register {inst} {
    [$inst getMaster] isSequential
}

proc is_repeater {inst} {
    regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^INV} [[$inst getMaster] getName]
}

# a register output and every copy of it behind buffers and inverters, as {net inverted} pairs
proc copies {net inverted} {
    set result [list [list $net $inverted]]
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set flip [expr {[is_inverter $inst] ? !$inverted : $inverted}]
            set result [concat $result [copies [output_net $inst] $flip]]
        }
    }
    return $result
}

proc copy_net {net_copies want} {
    foreach pair $net_copies {
        lassign $pair net inverted
        if {$inverted == $want} {
            return $net
        }
    }
    error "guard: no copy of [[lindex $net_copies 0 0] getName] with inversion $want"
}

proc fanin_cone {net depth} {
    set inst [driver $net]
    if {$inst eq "NULL" || [is_register $inst] || $depth == 0} {
        return {}
    }
    set result [list $inst]
    foreach input [input_nets $inst] {
        set result [concat $result [fanin_cone $input [expr {$depth - 1}]]]
    }
    return $result
}

proc shared_input {first second} {
    foreach net [input_nets $first] {
        if {[lsearch -exact [input_nets $second] $net] >= 0} {
            return $net
        }
    }
    error "guard: [$first getName] and [$second getName] share no input"
}

# registers of the release that the guard reads
set freeze_reg [find_inst {u_core_regs.freeze_q*}]
set closing_reg [find_inst {u_adapt.u_store.closing*}]
set saturated_reg [find_inst {u_adapt.u_store.event_coefficient_saturated*}]
set hold0_reg [find_inst {u_core_regs.hold_data_q\[0\]*}]
set hold3_reg [find_inst {u_core_regs.hold_data_q\[3\]*}]
set hold4_reg [find_inst {u_core_regs.hold_data_q\[4\]*}]
set read0_reg [find_inst {u_core_regs.read_data_q\[0\]*}]
set read3_reg [find_inst {u_core_regs.read_data_q\[3\]*}]
set read11_reg [find_inst {u_core_regs.read_data_q\[11\]*}]
set refused_reg [find_inst {u_core_regs.refused_q*}]

# every register has only QN, so each output starts inverted
set freeze_copies [copies [pin_net $freeze_reg QN] 1]
set freeze [copy_net $freeze_copies 0]
set closing_n [pin_net $closing_reg QN]
set saturated_n [pin_net $saturated_reg QN]
set hold0_copies [copies [pin_net $hold0_reg QN] 1]
set hold0 [copy_net $hold0_copies 0]
set hold0_n [copy_net $hold0_copies 1]
set hold3 [copy_net [copies [pin_net $hold3_reg QN] 1] 0]
set hold4 [copy_net [copies [pin_net $hold4_reg QN] 1] 0]

# freeze_q's own next state, and the read path of CTRL and STATUS bit 0
set freeze_next [fanin_cone [pin_net $freeze_reg D] 3]
set read0_cone [fanin_cone [pin_net $read0_reg D] 6]

# the reset of freeze_q's logic: the input of its next state gate that traces back to the reset register
set freeze_driver [driver [pin_net $freeze_reg D]]
set reset ""
foreach net [input_nets $freeze_driver] {
    set source $net
    while {[driver $source] ne "NULL" && [is_repeater [driver $source]]} {
        set source [lindex [input_nets [driver $source]] 0]
    }
    if {[driver $source] ne "NULL" && [string match *rst_n* [[driver $source] getName]]} {
        set reset $net
        break
    }
}
if {$reset eq ""} {
    error "guard: no reset net at [$freeze_driver getName]"
}

# loads of freeze_q: the read path and its own next state keep it, the rest take freeze in force
set moved_true {}
set moved_inverted {}
set read_gate ""
foreach pair $freeze_copies {
    lassign $pair net inverted
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_register $inst] || [is_repeater $inst] || [lsearch -exact $freeze_next $inst] >= 0} {
            continue
        }
        if {[lsearch -exact $read0_cone $inst] >= 0} {
            set read_gate $inst
            continue
        }
        if {$inverted} {
            lappend moved_inverted $iterm
        } else {
            lappend moved_true $iterm
        }
    }
}
foreach iterm [concat $moved_true $moved_inverted] {
    puts "guard: moves [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [[$iterm getNet] getName]"
}
if {$read_gate eq ""} {
    error "guard: no read gate of freeze_q"
}

# apply and refused: the refused register's next state reads hold_data_q[0] inverted, and
# the apply gate reads it true together with the same CTRL write of bit 1
set refused_driver [driver [pin_net $refused_reg D]]
set refused_pin ""
foreach iterm [$refused_driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $hold0_n} {
        set refused_pin $iterm
    }
}
set apply_pins {}
foreach pair $hold0_copies {
    lassign $pair net inverted
    if {$inverted} {
        continue
    }
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[is_repeater $inst] || [is_register $inst]} {
            continue
        }
        if {![catch {shared_input $inst $refused_driver} common] && $common ne $reset} {
            lappend apply_pins $iterm
            set ctrl_write_bit1 $common
        }
    }
}
if {$refused_pin eq "" || [llength $apply_pins] != 1} {
    error "guard: [llength $apply_pins] apply gates, refused pin '$refused_pin'"
}
set apply_pin [lindex $apply_pins 0]
puts "guard: apply [[$apply_pin getInst] getName], refused [$refused_driver getName]"

# decodes of the access: CTRL write, the CTRL and STATUS words, and take
set ctrl_write ""
foreach net [input_nets [driver $ctrl_write_bit1]] {
    foreach inst $freeze_next {
        if {[lsearch -exact [input_nets $inst] $net] >= 0} {
            set ctrl_write $net
        }
    }
}
set ctrl_write_n ""
foreach iterm [loads $ctrl_write] {
    if {[is_inverter [$iterm getInst]]} {
        set ctrl_write_n [output_net [$iterm getInst]]
    }
}
set ctrl_word [shared_input [driver $ctrl_write] $read_gate]
set status_word ""
foreach net [input_nets $read_gate] {
    if {$net ne $ctrl_word && [lsearch -index 0 $freeze_copies $net] < 0} {
        set status_word $net
    }
}
foreach net [input_nets [driver $ctrl_write]] {
    if {$net ne $ctrl_word} {
        set take_write $net
    }
}
set take [shared_input [driver $take_write] [driver [pin_net $read0_reg D]]]
foreach name {freeze closing_n saturated_n hold0 hold0_n hold3 hold4 reset ctrl_write ctrl_write_n ctrl_word status_word take_write take} {
    if {[set $name] eq ""} {
        error "guard: $name not found"
    }
    puts "guard: $name = [[set $name] getName]"
}

# new cells
set new_cells {}
proc add_cell {name master} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "guard: cannot add $name"
    }
    lappend ::new_cells $inst
    return $inst
}

proc add_net {name} {
    odb::dbNet_create $::block $name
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

set flop_master [[$freeze_reg getMaster] getName]
set guard_reg [add_cell {u_core_regs.guard_q$_SDFFE_PP0P_} $flop_master]
set tripped_reg [add_cell {u_core_regs.tripped_q$_SDFF_PP0_} $flop_master]
set update_reg [add_cell {u_core_regs.update_saturated_q$_SDFF_PP0_} $flop_master]
set guard_n [add_net u_core_regs.guard_q_n]
set tripped_n [add_net u_core_regs.tripped_q_n]
set update_n [add_net u_core_regs.update_saturated_q_n]
set guard_q [add_net u_core_regs.guard_q]
set tripped_q [add_net u_core_regs.tripped_q]
set trip [add_net u_core_regs.trip]
set saturated_any [add_net u_core_regs.saturated_any]
set freeze_in_force [add_net u_core_regs.freeze_in_force]
set freeze_in_force_n [add_net u_core_regs.freeze_in_force_n]
set tripped_kept [add_net u_core_regs.tripped_kept]
set freeze_after_write [add_net u_core_regs.freeze_after_write]
set freeze_after_write_n [add_net u_core_regs.freeze_after_write_n]
set guard_next [add_net u_core_regs.guard_next]
set tripped_next [add_net u_core_regs.tripped_next]
set update_next [add_net u_core_regs.update_saturated_next]
set cell_suffix _ASAP7_75t_R

# trip, and freeze in force with its complement
connect [add_cell guard_eco.trip AOI211x1$cell_suffix] [list A1 $update_n A2 $saturated_n B $guard_n C $closing_n Y $trip]
connect [add_cell guard_eco.tripped INVx1$cell_suffix] [list A $tripped_n Y $tripped_q]
connect [add_cell guard_eco.guard INVx1$cell_suffix] [list A $guard_n Y $guard_q]
connect [add_cell guard_eco.freeze_in_force OR3x1$cell_suffix] [list A $freeze B $tripped_q C $trip Y $freeze_in_force]
connect [add_cell guard_eco.freeze_in_force_n NOR3x1$cell_suffix] [list A $freeze B $tripped_q C $trip Y $freeze_in_force_n]

# next states, each with the synchronous reset of freeze_q
connect [add_cell guard_eco.saturated_any NAND2x1$cell_suffix] [list A $update_n B $saturated_n Y $saturated_any]
connect [add_cell guard_eco.update_next AND3x1$cell_suffix] [list A $reset B $closing_n C $saturated_any Y $update_next]
connect [add_cell guard_eco.tripped_kept AOI21x1$cell_suffix] [list A1 $ctrl_write A2 $hold4 B $tripped_n Y $tripped_kept]
connect [add_cell guard_eco.tripped_next OA21x2$cell_suffix] [list A1 $trip A2 $tripped_kept B $reset Y $tripped_next]
connect [add_cell guard_eco.guard_next AO33x2$cell_suffix] [list A1 $reset A2 $ctrl_write_n A3 $guard_q B1 $reset B2 $ctrl_write B3 $hold3 Y $guard_next]

# freeze value of a CTRL write for apply and refused
connect [add_cell guard_eco.freeze_after_write OAI21x1$cell_suffix] [list A1 $tripped_n A2 $hold4 B $hold0_n Y $freeze_after_write]
connect [add_cell guard_eco.freeze_after_write_n OA21x2$cell_suffix] [list A1 $tripped_n A2 $hold4 B $hold0_n Y $freeze_after_write_n]
move_pin $apply_pin $freeze_after_write
move_pin $refused_pin $freeze_after_write_n

# loads that see freeze in force
foreach iterm $moved_true {
    move_pin $iterm $freeze_in_force
}
foreach iterm $moved_inverted {
    move_pin $iterm $freeze_in_force_n
}

# read data: STATUS bit 0 and 11 take tripped_q, CTRL bit 3 takes guard_q
set read_value [output_net $read_gate]
set read_value_new [add_net u_core_regs.read_value_0]
foreach iterm [loads $read_value] {
    move_pin $iterm $read_value_new
}
connect [add_cell guard_eco.read_status_0 AO21x1$cell_suffix] [list A1 $status_word A2 $tripped_q B $read_value Y $read_value_new]
foreach {reg word bit value} [list $read3_reg $ctrl_word 3 $guard_q $read11_reg $status_word 11 $tripped_q] {
    set old [pin_net $reg D]
    set new [add_net u_core_regs.read_next_$bit]
    connect $reg [list D $new]
    connect [add_cell guard_eco.read_$bit AO31x2$cell_suffix] [list A1 $take A2 $word A3 $value B $old Y $new]
}

# the registers, with scan into the chain between freeze_q and the register that follows it
connect $guard_reg [list D $guard_next QN $guard_n]
connect $tripped_reg [list D $tripped_next QN $tripped_n]
connect $update_reg [list D $update_next QN $update_n]
set chain_in [pin_net $refused_reg SI]
set scan_enable [pin_net $refused_reg SE]
connect $guard_reg [list SI $chain_in SE $scan_enable]
connect $tripped_reg [list SI $guard_n SE $scan_enable]
connect $update_reg [list SI $tripped_n SE $scan_enable]
connect $refused_reg [list SI $update_n]
puts "guard: chain [$chain_in getName] -> guard_q -> tripped_q -> update_saturated_q -> [$refused_reg getName]"

# placement
# Each new cell goes onto the nearest run of fillers wide enough for it, at the centre of the
# existing cells it connects to. Only those fillers go, and the rest of the run is filled again later.
set fill_masters $::env(FILL_CELLS)
set fillers [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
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
    foreach net [concat [input_nets $inst] [output_net $inst]] {
        if {$net eq "NULL" || [llength [$net getITerms]] > 24 || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other ne $inst && [$other isPlaced]} {
                set box [$other getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set removed_fillers {}
proc place_on_fillers {inst x y} {
    global fillers row_orient removed_fillers
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row_y [dict keys $fillers] {
        if {abs($row_y - $y) > 20000} {
            continue
        }
        set run [dict get $fillers $row_y]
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
        error "guard: no free row near [$inst getName]"
    }
    lassign $best cost row_y first last start
    set run [dict get $fillers $row_y]
    foreach entry [lrange $run $first [expr {$last - 1}]] {
        set filler [lindex $entry 2]
        lappend removed_fillers "[$filler getName] ([[$filler getMaster] getName])"
        odb::dbInst_destroy $filler
    }
    dict set fillers $row_y [lreplace $run $first [expr {$last - 1}]]
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation $start $row_y
    $inst setPlacementStatus PLACED
    puts [format "guard: placed %s at %.3f %.3f" [$inst getName] [expr {$start / 1000.0}] [expr {$row_y / 1000.0}]]
}

# cells tied only to other new cells take the centre of those, once they are placed
set pending $new_cells
while {[llength $pending] > 0} {
    set next {}
    foreach inst $pending {
        set point [anchor $inst]
        if {$point eq ""} {
            lappend next $inst
        } else {
            place_on_fillers $inst {*}$point
        }
    }
    if {[llength $next] == [llength $pending]} {
        error "guard: no anchor for [llength $next] cells"
    }
    set pending $next
}

# clock from the leaf net of the nearest clk_core register
foreach reg [list $guard_reg $tripped_reg $update_reg] {
    set box [$reg getBBox]
    set best {}
    foreach inst [$block getInsts] {
        if {![is_register $inst] || [lsearch -exact $new_cells $inst] >= 0} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![string match clknet_leaf_*_clk_core [[$clock getNet] getName]]} {
            continue
        }
        set other [$inst getBBox]
        set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [$clock getNet]]
        }
    }
    connect $reg [list CLK [lindex $best 1]]
    puts "guard: [$reg getName] clock [[lindex $best 1] getName]"
}

# legalize with every release cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
    puts [format "guard: legal %s at %.3f %.3f" [$inst getName] [expr {[[$inst getBBox] xMin] / 1000.0}] [expr {[[$inst getBBox] yMin] / 1000.0}]]
}
puts "guard: [llength $new_cells] cells added, [llength $removed_fillers] fillers removed"
foreach filler $removed_fillers {
    puts "guard: removed filler $filler"
}

# reroute every net whose pins changed
set touched {}
foreach net $changed {
    if {[$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $touched $net] < 0} {
        lappend touched $net
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "guard: [llength $touched] nets rerouted: [lsort [lmap net $touched {$net getName}]]"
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
