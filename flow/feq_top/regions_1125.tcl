# release 1.2: P5, the output registers and their clock gates, is held in the east strip
# under the eq_ pins by an inclusive region, so that none of it lands in a channel between
# tile columns, where release 1.0 left part of it.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# the strip runs from the tile array's east edge, one row clear of it, to the core's east edge
set array_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "feq_tile"} {
        set array_east [expr {max($array_east, [[$inst getBBox] xMax])}]
    }
}
if {$array_east == 0} {
    error "regions: no tile placed"
}
set core [$block getCoreArea]
set clearance [[[lindex [$block getRows] 0] getSite] getHeight]
set area [lmap value [list [expr {$array_east + $clearance}] [$core yMin] [$core xMax] [$core yMax]] {
    expr {double($value) / $dbu}
}]

# The layout tool makes a region through a voltage domain. P5 stays on the core supply, so
# the domain's group is removed and only the region remains, which placement keeps cells in.
create_voltage_domain p5_east -area $area
odb::dbGroup_destroy [$block findGroup p5_east]
set region [$block findRegion p5_east]
set members 0
foreach inst [$block getInsts] {
    if {[regexp {^(g_p5\\?\[[0-9]+\\?\]\.|eq_valid)} [$inst getName]]} {
        $region addInst $inst
        incr members
    }
}
if {$members == 0} {
    error "regions: no P5 cell found"
}
puts [format "regions: p5_east %.3f %.3f %.3f %.3f um holds %d cells" {*}$area $members]
