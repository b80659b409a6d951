# =============================================================================
# floorplan.tcl : rxfe die sized from partition, bank and cell areas
# =============================================================================

source flow/common/scan_cells.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# -----------------------------------------------------------------------------
# Area census
# -----------------------------------------------------------------------------

# Partitions and banks count with their outlines. The top's own flops are
# counted as the scan flops that replace them right after this step.
set partition_area 0.0
set bank_area      0.0
set cell_area      0.0
set partitions     0
set banks          0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "rxchan"} {
        set partition_area [expr {$partition_area + [master_area $master]}]
        incr partitions
    } elseif {[$master isBlock]} {
        set bank_area [expr {$bank_area + [master_area $master]}]
        incr banks
    } else {
        if {[dict exists $scan_twins [$master getName]]} {
            set master [$db findMaster [dict get $scan_twins [$master getName]]]
        }
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
if {$partitions != 4 || $banks != 16} {
    error "expected 4 partitions and 16 banks, found $partitions and $banks"
}

# -----------------------------------------------------------------------------
# Die and core
# -----------------------------------------------------------------------------

set site_width 0.48
set row_height 3.78

# The core less the macros holds the top's cells at its utilization. The
# die adds a row at the south edge and a third of one at the north, which
# keeps the edge rails and their via stacks inside the outline, and rows
# start on the row grid of the die. The core height is a whole number of
# rows and the width takes up the rounding, so the die stays within 0.2% of
# 2:1.
set south_margin $row_height
set north_margin [expr {$row_height / 3.0}]
set margins      [expr {$south_margin + $north_margin}]
set core_area    [expr {$partition_area + $bank_area + $cell_area / $::env(TOP_UTILIZATION)}]
set die_height   [expr {($margins * 2.0 + sqrt(4.0 * $margins * $margins + 8.0 * $core_area)) / 4.0}]
set core_height  [expr {round(($die_height - $margins) / $row_height) * $row_height}]
set core_width   [expr {round($core_area / $core_height / $site_width) * $site_width}]

# The south band under the partitions holds the port buffers of the ADC
# inputs and bus outputs. It is added to the core's height after sizing, so
# that the bands and streets keep their heights and the top's cells their
# 53% over the core less the macros and the band.
set south_band   $::env(SOUTH_BAND)
set core_height  [expr {$core_height + $south_band}]
set die_height   [expr {$core_height + $margins}]

# A released outline is held, so that a later netlist changes the
# utilization and not the die that the chip plans around.
set sized_die [format "%.2f x %.2f" $core_width $die_height]
if {[info exists ::env(DIE_SIZE)] && $::env(DIE_SIZE) ne ""} {
    lassign $::env(DIE_SIZE) core_width die_height
    set core_height [expr {$die_height - $margins}]
    if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6 ||
        abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
        error "the held die $core_width x $die_height um is off the row and site grid"
    }
    puts "floorplan: die held at $core_width x $die_height um, sized from this netlist it would be $sized_die um"
}

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $core_width $die_height] \
    -core_area [list 0 $south_margin $core_width [expr {$south_margin + $core_height}]]

set free_area [expr {$core_width * $core_height - $partition_area - $bank_area}]
set band_area [expr {$core_width * $south_band}]
puts [format "floorplan: partitions %.0f um2, banks %.0f um2, cells %.0f um2, die %.2f x %.2f um, top utilization %.1f%% without the south band, %.1f%% with it" \
    $partition_area $bank_area $cell_area $core_width $die_height \
    [expr {100.0 * $cell_area / ($free_area - $band_area)}] [expr {100.0 * $cell_area / $free_area}]]
