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

proc report_violations {} {
    set file [open $::report]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $violations
}

proc route_call {} {
    detailed_route \
        -bottom_routing_layer $::bottom_layer \
        -top_routing_layer $::top_layer \
        -output_drc $::report \
        -verbose 1 \
        -droute_end_iter $::env(ROUTE_ITERATIONS)
}

# The router goes on from the wires it left, in further calls as in the
# route stage, while a call removes at least ROUTE_ROUND_GAIN of the
# violations. A repair of 166 nets in the crowded band A over u_chan2 left
# 536 violations after one call, which the rounds below, ripping those
# nets up, only raised. Rerouted nets can break the antenna rule again, so
# diodes follow.
proc route_changed {} {
    route_call
    set left [report_violations]
    for {set call 2} {$call <= $::env(ROUTE_ROUNDS) && $left > 0} {incr call} {
        route_call
        set violations [report_violations]
        puts "eco: router call $call leaves $violations violations"
        if {$left - $violations < $::env(ROUTE_ROUND_GAIN) * $left} {
            set left $violations
            break
        }
        set left $violations
    }
    if {[check_antennas] > 0} {
        repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
        route_call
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
# repair saw. Each pass repairs setup and hold on the last extraction. Slew
# and load were repaired here before the global route's second repair
# existed: with the faults that that left, repaired in the first pass they
# left hold at -0.078 ns and 54 violations on signal nets, and in the second
# their buffers on long nets left 142 violations on signal nets.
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

# Setup repair that changes a few cells at a time cannot mend a path whose
# cell has no larger size and drives a long net: an a22oi_1 of the queue 0
# head gate's enable drove 0.145 pF at a slew of 1.88 ns and left that
# enable 0.053 ns short. On each path still short, every such output that
# drives over ECO_SLOW_SLEW ns gets a buffer beside its cell for all its
# loads.
set slow_drivers {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        if {[get_property $pin slew_max] > $::env(ECO_SLOW_SLEW)} {
            dict set slow_drivers [get_full_name $pin] $inst
        }
    }
}
set slow_buffers 0
dict for {pin_name inst} $slow_drivers {
    set net [get_nets -of_objects [get_pins $pin_name]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} continue
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr slow_buffers
}
puts "eco: pass $pass buffered $slow_buffers slow outputs on paths still short"

# With slew and load repaired once more after the timing repair at global
# route, the extraction finds only a few nets over their limits, most of
# them rebuffered by this stage's own setup repair (up to 0.33 pF against
# 0.30 pF). A level may repair those here, ahead of hold. This repair does
# not weigh timing: with a margin of 10% its buffers took setup to -0.338 ns
# (every pass) and -0.272 ns (the last), so it keeps to the limits.
if {[info exists ::env(ECO_LOAD_REPAIR)] && $::env(ECO_LOAD_REPAIR)} {
    repair_design
}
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
