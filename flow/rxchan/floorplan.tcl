# =============================================================================
# floorplan.tcl : rxchan outline sized from the scan cell area
# =============================================================================

source flow/common/scan_cells.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# Flops become scan flops right after this step, so the core is sized for
# their area and the utilization holds once they are in.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set site_width 0.48
set row_height 3.78
lassign [split $::env(ASPECT) :] aspect_width aspect_height

set core_area   [expr {$cell_area / $::env(UTILIZATION)}]
set core_height [expr {sqrt($core_area * $aspect_height / $aspect_width)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width  [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# The margin is a whole number of sites and rows so that tracks and rows share
# the die origin.
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "floorplan: cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $core_width $core_height $die_width $die_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
