# =============================================================================
# eco.tcl : routed top's timing repair and last violations
# =============================================================================

set stage_name 5_2_eco
set stage_input $::env(BUILD_DIR)/5_2_route.odb
set corners {slow fast}
set clock_tree_built 1
source flow/common/load.tcl
source flow/common/checks.tcl

check_constraints_matched $sdc_messages
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
set report $reports/5_2_eco_drc.rpt

# Rerouted nets can break the antenna rule again, so diodes follow each call.
proc route_changed {} {
    foreach pass {route diodes} {
        if {$pass eq "diodes"} {
            if {[check_antennas] == 0} break
            repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
        }
        detailed_route \
            -bottom_routing_layer $::bottom_layer \
            -top_routing_layer $::top_layer \
            -output_drc $::report \
            -verbose 1 \
            -droute_end_iter $::env(ROUTE_ITERATIONS)
    }
}

# -----------------------------------------------------------------------------
# Timing on the route's extraction
# -----------------------------------------------------------------------------

# Estimates keep the platform's via figures, so the route's extraction read
# setup up to 1.5 ns worse than the global route's estimate that the last
# repair saw. Setup and hold are repaired once more on the route's own
# parasitics. Every net of a cell that repair added, resized or moved loses
# its wires and is routed again. Slew and load repair here as well left
# hold at -0.078 ns and 54 violations on signal nets, against +0.101 ns and
# 32 without it.
read_corner_parasitics $reports/5_2_route.spef
puts "eco: routed timing before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}

global_route -start_incremental
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "eco: timing repair touched [dict size $touched] nets"

route_changed

# -----------------------------------------------------------------------------
# Violations by net
# -----------------------------------------------------------------------------

# Signal nets named by the router's report. A supply or an instance alone
# names no wire to reroute: the TopMetal1 faults where the top's straps lie
# on the partitions' supply pins are shapes of one net.
proc violation_nets {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set names {}
    set unnamed 0
    foreach {- sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
        set signal 0
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                dict set names [string map {\\ {}} $name] 1
                set signal 1
            }
        }
        if {!$signal} {
            incr unnamed
        }
    }
    set violations [regexp -all -line {^\s*violation type} $text]
    return [list $violations $unnamed [dict keys $names]]
}

# -----------------------------------------------------------------------------
# Rounds
# -----------------------------------------------------------------------------

# Each round takes the wires of every net in a violation off, routes those
# nets again globally around the wires that stay, and lets the detailed
# router finish them. The rest of the route is kept as it is. The router's
# count moves up and down from round to round, so the layout is saved after
# each round that leaves fewer violations on signal nets than any before.
lassign [violation_nets $report] violations unnamed names
set best [expr {$violations - $unnamed}]
source flow/common/save.tcl
file copy -force $report $reports/5_2_eco_best.rpt
for {set round 1} {$round <= $::env(ECO_ROUNDS) && [llength $names]} {incr round} {
    puts "eco: round $round starts from $violations violations, [llength $names] signal nets, $unnamed on supplies alone"

    global_route -start_incremental
    set cleared 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name in the layout"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    global_route -end_incremental
    puts "eco: round $round cleared the wires of $cleared nets"

    route_changed

    lassign [violation_nets $report] violations unnamed names
    if {$violations - $unnamed < $best} {
        set best [expr {$violations - $unnamed}]
        puts "eco: round $round leaves [check_antennas] antenna violations"
        check_supplies
        source flow/common/save.tcl
        file copy -force $report $reports/5_2_eco_best.rpt
        puts "eco: round $round saved with $violations violations, $best of them on signal nets"
    }
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The saved layout is the best round's, which a later session reads back.
lassign [violation_nets $reports/5_2_eco_best.rpt] violations unnamed names
puts "eco: saved layout keeps $violations violations ([llength $names] signal nets, $unnamed on supplies alone)"
