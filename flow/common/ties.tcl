# =============================================================================
# ties.tcl : tie cells shared by neighbouring pins
# =============================================================================

# Repair gives each pin of a tie net over the fanout limit a tie cell of its
# own, which at the top took 1,026 cells for the banks' BIST byte masks. Each
# such net is split here into runs of neighbouring pins within the limit, and
# each run gets one tie cell at its centre. The split nets are kept from
# repair, which would otherwise give every pin its own tie cell again.
set block      [ord::get_db_block]
set tie_fanout $::env(TIE_FANOUT)

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set overloaded {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads [lmap load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            list {*}[pin_center $load] $load
        }]
        if {[llength $loads] > $tie_fanout} {
            lappend overloaded [list $inst $iterm $loads]
        }
    }
}

set added 0
foreach entry $overloaded {
    lassign $entry tie output loads
    set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
    set master [$tie getMaster]
    set run 0
    for {set first $tie_fanout} {$first < [llength $loads]} {incr first $tie_fanout} {
        set group [lrange $loads $first [expr {$first + $tie_fanout - 1}]]
        set name  "[$tie getName]_share$run"
        set net   [odb::dbNet_create $block ${name}_net]
        set copy  [odb::dbInst_create $block $master $name]
        [$copy findITerm [[$output getMTerm] getName]] connect $net
        [$copy findITerm VDD] connect [$block findNet VDD]
        [$copy findITerm VSS] connect [$block findNet VSS]
        set x 0
        set y 0
        foreach load $group {
            lassign $load load_x load_y iterm
            $iterm disconnect
            $iterm connect $net
            incr x $load_x
            incr y $load_y
        }
        $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $copy setPlacementStatus PLACED
        set_dont_touch [get_nets [$net getName]]
        incr run
        incr added
    }
    set_dont_touch [get_nets [[$output getNet] getName]]
}
puts "ties: [llength $overloaded] tie nets over $tie_fanout pins, $added tie cells added"
