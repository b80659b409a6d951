# =============================================================================
# eco.tcl : routed top's timing repair and last violations
# =============================================================================

# The stage runs in passes, each in a session of its own, and each pass's
# layout is extracted in a further session, because extraction drops the
# router's patches. A pass repairs on the last extraction, reroutes what
# repair changed and then mends the routing violations left.
set pass  $::env(ECO_PASS)
set last  $::env(ECO_PASSES)
set named [expr {$pass == $last ? "5_2_eco" : "5_2_eco_$pass"}]
set extract_only [expr {[info exists ::env(ECO_EXTRACT)] && $::env(ECO_EXTRACT)}]
if {$extract_only} {
    set stage_input $::env(BUILD_DIR)/$named.odb
} elseif {$pass == 1} {
    set stage_input $::env(BUILD_DIR)/5_2_route.odb
} else {
    set stage_input $::env(BUILD_DIR)/5_2_eco_[expr {$pass - 1}].odb
}
set stage_name $named
set corners {slow fast}
set clock_tree_built 1
source flow/common/load.tcl
source flow/common/checks.tcl

check_constraints_matched $sdc_messages
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

if {$extract_only} {
    extract_corner_parasitics $reports/$named.spef
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    puts "eco: timing after pass $pass"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_check_types -max_slew -max_capacitance -violators -digits 3
    exit
}

lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
set report $reports/5_2_eco_drc.rpt

# Rerouted nets can break the antenna rule again, so diodes follow each call.
proc route_changed {} {
    foreach step {route diodes} {
        if {$step eq "diodes"} {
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
# Repair on extracted wires
# -----------------------------------------------------------------------------

proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}

# Estimates keep the platform's via figures, so the route's extraction read
# setup up to 1.5 ns worse than the global route's estimate that the last
# repair saw. Each pass repairs setup and hold on the last extraction, and
# slew and load are left to the layout before it. Repaired in the first
# pass, they left hold at -0.078 ns and 54 violations on signal nets, and in
# the second their buffers on long nets left 142 violations on signal nets.
read_corner_parasitics $reports/[expr {$pass == 1 ? "5_2_route" : "5_2_eco_[expr {$pass - 1}]"}].spef

# Port budgets count from the register nearest the mean clock arrival, which
# the constraints choose as they are read, so they are read again on the
# extraction, as sign-off reads them. Chosen on the estimates, they timed a
# scan input 0.19 ns easier than sign-off did.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts "eco: pass $pass starts from"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

foreach name {eco_setup_options eco_hold_options} {
    if {![info exists $name]} {
        set $name {}
    }
}
global_route -start_incremental
repair_timing -setup -setup_margin [expr {$pass == $last ? $::env(ECO_SETUP_MARGIN) : 0}] {*}$eco_setup_options
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$eco_hold_options

# Cells that repair left as they were stay locked while the new and resized
# ones are legalized, so that only the nets of those lose their wires. With
# the whole placement free, legalization moved clock buffers too, and their
# nets came back with up to 30 um of default-width wire.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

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
puts "eco: pass $pass repair touched [dict size $touched] nets"

route_changed

# -----------------------------------------------------------------------------
# Violations by net
# -----------------------------------------------------------------------------

# Signal nets named by the router's report. A supply or an instance alone
# names no wire to reroute: the TopMetal1 faults where the top's straps lie
# on the partitions' supply pins are shapes of one net. Clock nets keep
# their wires and the other net of the fault moves, because a rerouted gated
# clock in the crowded band came back 0.3 ns late and broke hold.
proc violation_nets {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set names {}
    set unnamed 0
    foreach {- sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
        set signal 0
        foreach source $sources {
            if {![regexp {^net:(.+)$} $source -> name] || $name in {VDD VSS}} continue
            set name [string map {\\ {}} $name]
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} {
                error "eco: no net $name in the layout"
            }
            if {[$net getSigType] ne "CLOCK"} {
                dict set names $name 1
            }
            set signal 1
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
file copy -force $report $reports/${named}_best.rpt
for {set round 1} {$round <= $::env(ECO_ROUNDS) && [llength $names]} {incr round} {
    puts "eco: pass $pass round $round starts from $violations violations, [llength $names] nets to reroute, $unnamed on supplies alone"

    global_route -start_incremental
    set cleared 0
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    global_route -end_incremental
    puts "eco: pass $pass round $round cleared the wires of $cleared nets"

    route_changed

    lassign [violation_nets $report] violations unnamed names
    if {$violations - $unnamed < $best} {
        set best [expr {$violations - $unnamed}]
        puts "eco: pass $pass round $round leaves [check_antennas] antenna violations"
        check_supplies
        source flow/common/save.tcl
        file copy -force $report $reports/${named}_best.rpt
        puts "eco: pass $pass round $round saved with $violations violations, $best of them on signal nets"
    }
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The saved layout is the best round's, which a later session reads back.
lassign [violation_nets $reports/${named}_best.rpt] violations unnamed names
puts "eco: pass $pass keeps $violations violations ([llength $names] nets to reroute, $unnamed on supplies alone)"
