read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
source $::env(BLOCK_DIR)/pin_plan.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
proc judge {ok text} {
    global failures
    if {$ok} {
        puts "pass $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

# utilization of the synthesized cells, which sized the outline
set synth_area 0.0
set source [open $::env(SYNTH_NETLIST)]
while {[gets $source line] >= 0} {
    if {![regexp {^\s*(\S+_ASAP7_75t_\S+)\s} $line -> cell]} continue
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { judge 0 "synthesized cell $cell has no LEF"; continue }
    set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
close $source
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100 * $synth_area / $core_area}]
judge [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= 1.0}] \
    [format "utilization: synthesized cells %.1f um2 fill %.1f%% of the core (%s%% within 1 point)" $synth_area $utilization $::env(CORE_UTILIZATION)]
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "note placed utilization %.1f%% with taps, scan flops and repair" [expr {100 * $placed_area / $core_area}]]

# outline: the tile's aspect gives the die of the array its own
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set channel $::env(CHANNEL_UM)
set array_aspect [expr {(24 + 4 * $width + 3 * $channel) / (46 + 4 * $height + 3 * $channel)}]
judge [expr {abs($array_aspect / $::env(DIE_ASPECT) - 1) <= 0.01}] \
    [format "aspect: tile %.3f x %.3f um gives a die of aspect %.3f (%s within 1%%)" $width $height $array_aspect $::env(DIE_ASPECT)]

# keep-outs: every cell inside the core, and no cell under the pins of the margin
set outside 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
}
judge [expr {$outside == 0}] "keep-outs: $outside cells outside the core"
set blocks [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
judge [expr {[llength $blocks] == 0}] "keep-outs: [llength $blocks] macros, none planned"

# pins: edge and layer as planned
proc edge_of {bterm} {
    global die
    set box [$bterm getBBox]
    set distances [list \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    return $nearest
}
proc layer_of {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { return [[$box getTechLayer] getName] }
    }
    return none
}
set planned {}
foreach {edge layer patterns} $pin_plan {
    foreach pattern $patterns {
        set glob [string map {{[*]} {\[*\]}} $pattern]
        set matched 0
        foreach bterm [$block getBTerms] {
            if {![string match $glob [$bterm getName]]} continue
            incr matched
            dict set planned [$bterm getName] [list $edge $layer]
        }
        judge [expr {$matched > 0}] "pin plan: $pattern matches $matched ports"
    }
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $planned $name]} { lappend misplaced "$name (not in the plan)"; continue }
    lassign [dict get $planned $name] edge layer
    set found [list [edge_of $bterm] [layer_of $bterm]]
    if {$found ne [list $edge $layer]} { lappend misplaced "$name on [join $found /], planned [join [list $edge $layer] /]" }
}
judge [expr {![llength $misplaced]}] "pins: [llength $misplaced] off their planned edge or layer [lrange $misplaced 0 9]"

# clock at the south midpoint, within two strap pitches
set clock [[$block findBTerm $clock_pin] getBBox]
set offset [expr {abs(([$clock xMin] + [$clock xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
judge [expr {$offset <= 9.6}] [format "clock pin: %.2f um from the south midpoint" $offset]

# bus order: bit index rises along each edge, west and east from south to north, south from west to east
proc order_check {bus axis} {
    global block
    set places {}
    foreach bterm [$block getBTerms] {
        if {![regexp "^[string map {[ \\[ ] \\]} $bus]\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> bit]} continue
        set box [$bterm getBBox]
        lappend places [list $bit [expr {$axis eq "x" ? [$box xMin] : [$box yMin]}]]
    }
    set sorted [lsort -integer -index 0 $places]
    set last -1
    foreach place $sorted {
        if {[lindex $place 1] <= $last} { return 0 }
        set last [lindex $place 1]
    }
    return [llength $sorted]
}
foreach {bus axis} {in_samples y out_samples y coef x} {
    set count [order_check $bus $axis]
    judge [expr {$count > 0}] "pin order: $bus in bit order along $axis ($count bits)"
}

# routing layers: pins and supply shapes stay on M1 to M5, and no signal wire lies above M5
set top_level [[[ord::get_db_tech] findLayer $::env(TOP_LAYER)] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    set layer [[ord::get_db_tech] findLayer [layer_of $bterm]]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$net getName] }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach layer [lmap shape [$wire getShapes] { expr {[$shape isVia] ? [continue] : [$shape getTechLayer]} }] {
            if {[$layer getRoutingLevel] > $top_level} { lappend high [$net getName]; break }
        }
    }
}
judge [expr {![llength $high]}] "routing layers: [llength [lsort -unique $high]] pins or nets above $::env(TOP_LAYER) [lrange [lsort -unique $high] 0 9]"

# scan chains: from scan_in through SI and QN to scan_out, every scan flop once, one clock
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return undriven }
        set next ""
        foreach pin [$driver getITerms] {
            if {![$pin isInputSignal]} continue
            if {[string match ICG* [[$driver getMaster] getName]] && [[$pin getMTerm] getName] ne "CLK"} continue
            set next [$pin getNet]
        }
        if {$next eq ""} { return [$driver getName] }
        set net $next
    }
    return undriven
}
# buffers and inverters that repair puts on a chain net are stepped over
proc behind_buffers {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
        set inputs [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    return $net
}
set scan_flops [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set seen {}
set lengths {}
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set problem ""
    set last ""
    while {1} {
        set net [behind_buffers $net]
        if {$net eq "NULL"} { set problem "an open"; break }
        if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] "scan_in\[$chain\]"] >= 0} break
        set flop [driver_of $net]
        if {$flop eq "" || ![string match SDFH* [[$flop getMaster] getName]]} {
            set problem "a driver that is no scan flop on [$net getName]"
            break
        }
        if {[dict exists $seen [$flop getName]]} { set problem "[$flop getName] twice"; break }
        if {$last eq ""} { set last $flop }
        dict set seen [$flop getName] $chain
        dict set clocks [clock_root $flop] 1
        incr length
        set net [[$flop findITerm SI] getNet]
    }
    judge [expr {$problem eq ""}] "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\] [expr {$problem eq "" ? "" : "broken by $problem"}]"
    judge [expr {[dict size $clocks] == 1}] "chain $chain: clocks [dict keys $clocks]"
    set no_last [expr {[info exists ::env(SCAN_NO_LAST)] ? $::env(SCAN_NO_LAST) : {}}]
    set bad_end 0
    foreach pattern $no_last {
        if {$last ne "" && [string match $pattern [$last getName]]} { set bad_end 1 }
    }
    judge [expr {!$bad_end}] "chain $chain: ends on [expr {$last eq "" ? "nothing" : [$last getName]}], no synchronizer's first stage"
    lappend lengths $length
}
judge [expr {[dict size $seen] == [llength $scan_flops] && [llength $scan_flops] > 0}] \
    "chains: [dict size $seen] of [llength $scan_flops] scan flops on a chain"
set plain [lmap inst [$block getInsts] { expr {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] ? $inst : [continue]} }]
judge [expr {![llength $plain]}] "chains: [llength $plain] registers without scan"
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    judge [expr {$spread <= 1}] "chains: lengths $lengths"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: pass"
