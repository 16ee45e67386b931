# Spare cells for a later metal-only change, from a block's plan (SPARE_PLAN).
# The plan calls spare_tie once and spare_group for each group:
#   spare_tie TIELO_MASTER LOADS       the tie cell and the spare cells that one tie holds
#   spare_group NAME PATTERNS MIX      MIX is a list of master and count; the group's target is
#                                      the centroid of the placed cells whose names match PATTERNS
#                                      (* is the only wildcard)
# insert_spares runs between repair and legalisation, so that the legaliser puts each group on
# free sites around its target; hold_spares runs after it, fixes the spares in place for the
# later stages and writes reports/spares.rpt.
# Every input of a spare is tied low and every output stays open; instances and tie nets are
# named spare_GROUP_*, and a spare flop is on no chain and no clock.

set spare_prefix spare
set spare_groups {}
set spare_tie_master ""
set spare_tie_loads 0

proc spare_tie {master loads} {
    set ::spare_tie_master $master
    set ::spare_tie_loads $loads
}

proc spare_group {name patterns mix} {
    lappend ::spare_groups [list $name $patterns $mix]
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    return $master
}

proc signal_mterms {master direction} {
    set found {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} { continue }
        if {[$mterm getIoType] eq $direction} { lappend found $mterm }
    }
    return $found
}

# DEF escapes the brackets and dots of flattened names, the plan's patterns do not
proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

# In a plan's pattern * is the only wildcard, as in sign-off's names, so that a bus bit
# such as g_p5[3] is written as it reads.
proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern] $name]} { return 1 }
    }
    return 0
}

# centroid of the placed cells that a group names, in database units, and the placement
# region that holds all of them (NULL if none or not one), which the spares must join to be
# placed among them
proc spare_target {block name patterns} {
    set sum_x 0
    set sum_y 0
    set count 0
    set regions {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || ![matches_any [plain_name $inst] $patterns]} { continue }
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
        dict set regions [$inst getRegion] 1
    }
    if {$count == 0} { error "spares: group $name: no placed cell matches $patterns" }
    set region [expr {[dict size $regions] == 1 ? [lindex [dict keys $regions] 0] : "NULL"}]
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count $region
}

proc cell_kind {master_name} {
    string tolower [lindex [split $master_name _] 0]
}

proc spare_masters {mix} {
    set masters {}
    foreach {name count} $mix {
        set master [spare_master $name]
        for {set i 0} {$i < $count} {incr i} { lappend masters $master }
    }
    return $masters
}

# A square array around the target holding about three times the spares' area, clamped to
# the die, gives the legaliser a start that is already near enough free sites. (The core
# box of a block with macros can leave out its strips, so it is no bound here.)
proc spare_array {block target masters} {
    lassign $target x y
    set area 0
    set widest 0
    foreach master $masters {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        set widest [expr {max($widest, [$master getWidth])}]
    }
    set side [expr {sqrt(3.0 * $area)}]
    set columns [expr {max(1, int($side / $widest))}]
    set rows [expr {int(ceil(double([llength $masters]) / $columns))}]
    set die [$block getDieArea]
    set left [expr {min(max(int($x - $side / 2), [$die xMin]), [$die xMax] - int($side) - $widest)}]
    set bottom [expr {min(max(int($y - $side / 2), [$die yMin]), [$die yMax] - int($side))}]
    set points {}
    for {set i 0} {$i < [llength $masters]} {incr i} {
        lappend points [list [expr {$left + ($i % $columns) * $widest}] \
            [expr {$bottom + int(($i / $columns) * $side / $rows)}]]
    }
    return $points
}

proc create_spare {block name master point} {
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "spares: can't create $name" }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    return $inst
}

# a tie cell and its net for every spare_tie_loads spares, beside the first of them
proc tie_inputs {block group spares} {
    set tie_master [spare_master $::spare_tie_master]
    set tie_output [lindex [signal_mterms $tie_master OUTPUT] 0]
    set ties {}
    for {set first 0} {$first < [llength $spares]} {incr first $::spare_tie_loads} {
        set index [llength $ties]
        set loads [lrange $spares $first [expr {$first + $::spare_tie_loads - 1}]]
        set tie [create_spare $block "${::spare_prefix}_${group}_tie_$index" $tie_master [[lindex $loads 0] getLocation]]
        # a netlist can't give a net the name of a cell
        set net [odb::dbNet_create $block "${::spare_prefix}_${group}_low_$index"]
        [$tie findITerm [$tie_output getName]] connect $net
        foreach inst $loads {
            foreach mterm [signal_mterms [$inst getMaster] INPUT] {
                [$inst findITerm [$mterm getName]] connect $net
            }
        }
        lappend ties $tie
    }
    return $ties
}

proc insert_spares {plan} {
    uplevel #0 [list source $plan]
    if {$::spare_tie_master eq "" || $::spare_tie_loads < 1} { error "spares: $plan sets no spare_tie" }
    set block [ord::get_db_block]
    set ::spare_targets {}
    foreach group $::spare_groups {
        lassign $group name patterns mix
        set target [spare_target $block $name $patterns]
        set masters [spare_masters $mix]
        set spares {}
        foreach master $masters point [spare_array $block $target $masters] {
            set kind [cell_kind [$master getName]]
            lappend spares [create_spare $block "${::spare_prefix}_${name}_${kind}_[llength $spares]" $master $point]
        }
        set ties [tie_inputs $block $name $spares]
        set region [lindex $target 3]
        if {$region ne "NULL"} {
            foreach inst [concat $spares $ties] { $region addInst $inst }
            puts "spares: group $name joins region [$region getName]"
        }
        dict set ::spare_targets $name $target
        puts "spares: group $name, [llength $spares] cells at the centroid of [lindex $target 2] cells matching $patterns"
    }
    global_connect
    # repair and the clock tree must neither size, remove nor buffer a spare or its tie
    set_dont_touch [get_cells ${::spare_prefix}_*]
    set_dont_touch [get_nets ${::spare_prefix}_*]
}

proc group_insts {block name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match "${::spare_prefix}_${name}_*" [$inst getName]]} { lappend found $inst }
    }
    return $found
}

proc um {block value} {
    format %.2f [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# cells that a level counts: standard cells that are not spares, taps or fill
proc level_cell_count {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} { continue }
        if {[string match "${::spare_prefix}_*" [$inst getName]]} { continue }
        incr count
    }
    return $count
}

proc report_group {report block name} {
    set kinds {}
    set sum_x 0
    set sum_y 0
    set spares 0
    set box_min {}
    set box_max {}
    foreach inst [group_insts $block $name] {
        dict incr kinds [[$inst getMaster] getName]
        if {[string match *_tie_* [$inst getName]]} { continue }
        set box [$inst getBBox]
        incr spares
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set box_min [corner_of min $box_min [$box xMin] [$box yMin]]
        set box_max [corner_of max $box_max [$box xMax] [$box yMax]]
    }
    lassign [dict get $::spare_targets $name] target_x target_y matched region
    puts $report "group $name: $spares spares"
    puts $report "  target (centroid of $matched matching cells): [um_point $block $target_x $target_y]"
    if {$region ne "NULL"} { puts $report "  in placement region [$region getName], with the cells it matches" }
    puts $report "  centroid: [um_point $block [expr {$sum_x / $spares}] [expr {$sum_y / $spares}]]"
    puts $report "  bounding box: [um_point $block {*}$box_min] to [um_point $block {*}$box_max]"
    foreach master [lsort [dict keys $kinds]] {
        puts $report [format "  %-24s %4d" $master [dict get $kinds $master]]
    }
    return $spares
}

proc corner_of {which corner x y} {
    if {$corner eq ""} { return [list $x $y] }
    list [tcl::mathfunc::$which [lindex $corner 0] $x] [tcl::mathfunc::$which [lindex $corner 1] $y]
}

proc um_point {block x y} {
    format "(%s, %s) um" [um $block $x] [um $block $y]
}

# The legaliser has put the spares on free sites; from here they stay where they are.
proc hold_spares {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match "${::spare_prefix}_*" [$inst getName]]} { $inst setPlacementStatus FIRM }
    }
    set report [open $::build/reports/spares.rpt w]
    puts $report "spare cells of $::design from $::env(SPARE_PLAN), after legalisation at 3_2_place"
    set total 0
    foreach group $::spare_groups {
        incr total [report_group $report $block [lindex $group 0]]
    }
    set cells [level_cell_count $block]
    puts $report [format "total: %d spares (tie cells aside), %.2f%% of the level's %d other standard cells" \
        $total [expr {100.0 * $total / $cells}] $cells]
    close $report
    puts "spares: $total spares, report in $::build/reports/spares.rpt"
}
