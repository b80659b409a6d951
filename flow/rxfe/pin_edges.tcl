# =============================================================================
# pin_edges.tcl : Metal5 held back along macro pin edges
# =============================================================================

# Global routing counts every Metal5 track over the strip where a partition's
# north pins or a bank row's pins meet the top, but the detailed router needs
# most of it for the vias down to the Metal4 pins. Wires planned along those
# strips up to the full count were left shorted there.
set strip [expr {$::env(PIN_EDGE_STRIP)}]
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
    if {[$master getName] eq "rxchan" || $orient eq "MX"} {
        set area [list $west [expr {$north - $strip}] $east $north]
    } elseif {$orient eq "R0"} {
        set area [list $west $south $east [expr {$south + $strip}]]
    } else {
        continue
    }
    set_global_routing_region_adjustment $area -layer Metal5 -adjustment $::env(PIN_EDGE_ADJUSTMENT)
    incr edges
}
puts "pin edges: Metal5 held back by $::env(PIN_EDGE_ADJUSTMENT) along $edges pin edges"
