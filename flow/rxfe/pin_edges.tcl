# =============================================================================
# pin_edges.tcl : Metal5 held back and blocked along macro pin edges
# =============================================================================

# Over a partition's last 8.5 um, above its last Metal5 strap, the top's
# Metal5 tracks are cut every 30 um by the pads of the partition's rail via
# stacks, and its north pins are reached there from Metal4. Global routing
# counted those tracks whole and planned wires along them, which the
# detailed router left shorted, jogging past each pad. The strip is kept
# for the pins' own vias. Along a bank row's pin edge half of Metal5 is held
# back for the same reason. Global routing alone did not keep the detailed
# router off these tracks, so they are also blocked.
set edges 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set west  [ord::dbu_to_microns [$box xMin]]
    set east  [ord::dbu_to_microns [$box xMax]]
    set south [ord::dbu_to_microns [$box yMin]]
    set north [ord::dbu_to_microns [$box yMax]]
    set orient [$inst getOrient]
    if {[$master getName] eq "rxchan"} {
        set strip $::env(PARTITION_EDGE_STRIP)
        set share $::env(PARTITION_EDGE_ADJUSTMENT)
        set area [list $west [expr {$north - $strip}] $east $north]

        # The detailed router still ran wires along the cut tracks and left
        # them shorted, so below the pin row they are blocked outright.
        set pin_row $::env(PARTITION_PIN_ROW)
        odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer Metal5] \
            [ord::microns_to_dbu $west] [ord::microns_to_dbu [expr {$north - $strip}]] \
            [ord::microns_to_dbu $east] [ord::microns_to_dbu [expr {$north - $pin_row}]]
    } elseif {$orient eq "MX"} {
        set strip $::env(PIN_EDGE_STRIP)
        set share $::env(PIN_EDGE_ADJUSTMENT)
        set area [list $west [expr {$north - $strip}] $east $north]
    } elseif {$orient eq "R0"} {
        set strip $::env(PIN_EDGE_STRIP)
        set share $::env(PIN_EDGE_ADJUSTMENT)
        set area [list $west $south $east [expr {$south + $strip}]]
    } else {
        continue
    }
    set_global_routing_region_adjustment $area -layer Metal5 -adjustment $share

    # With the partitions' strips blocked, the router's shorts moved to the
    # banks' pin edges, whose pins are reached on Metal4 from the band.
    if {[$master getName] ne "rxchan"} {
        odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer Metal5] \
            {*}[lmap value $area {ord::microns_to_dbu $value}]
    }
    incr edges
}
puts "pin edges: Metal5 held back along $edges pin edges"
