# synthesized cell area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# The die of 4 x 4 tiles is 24 + 4 w + 3 c wide and 46 + 4 h + 3 c tall, so an aspect a
# of the die fixes w = a h + (a (46 + 3 c) - 24 - 3 c) / 4 for the tile.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set channel $::env(CHANNEL_UM)
set aspect $::env(DIE_ASPECT)
set offset [expr {($aspect * (46 + 3 * $channel) - 24 - 3 * $channel) / 4.0}]

# core margin of two rows, ten sites, which holds the pins
set margin 0.54
set row_height 0.27
set site_width 0.054

# core height u from (a (u + 2 m) + offset - 2 m) u = area
set core_area [expr {$cell_area / $utilization}]
set linear [expr {2 * $margin * $aspect + $offset - 2 * $margin}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {$core_area / $core_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
puts [format "outline: cell area %.1f um2 at %s%% would give a core of %.3f x %.3f um" \
    $cell_area $::env(CORE_UTILIZATION) $core_width $core_height]

# The outline was frozen with the RTL, so that the top's floorplan stays put. The core
# derived above is printed beside it, and the floorplan check holds the utilization of
# the frozen core to CORE_UTILIZATION within one point.
set core_width $::env(CORE_WIDTH_UM)
set core_height $::env(CORE_HEIGHT_UM)

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cell area %.1f um2, tile %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $die_width $die_height $core_width $core_height [expr {100 * $cell_area / ($core_width * $core_height)}]]
puts [format "outline: die of the top %.1f x %.1f um, aspect %.3f" \
    [expr {24 + 4 * $die_width + 3 * $channel}] [expr {46 + 4 * $die_height + 3 * $channel}] \
    [expr {(24 + 4 * $die_width + 3 * $channel) / (46 + 4 * $die_height + 3 * $channel)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
