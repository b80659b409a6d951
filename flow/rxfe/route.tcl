# =============================================================================
# route.tcl : top's detailed route in short rounds
# =============================================================================

set stage_name 5_2_route
set stage_input $::env(BUILD_DIR)/5_1_grt.odb
set corners {slow fast}
set clock_tree_built 1
source flow/common/load.tcl
source flow/common/checks.tcl

check_constraints_matched $sdc_messages
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# The router converges on the top only in short calls. Given three passes
# it works differently from its first pass on, and each further call goes
# on from the wires of the last, where one call of more passes diverged.
# Calls stop after ROUTE_ROUNDS, or once a call removes less than
# ROUTE_ROUND_GAIN of the violations left, and what is left stays for
# sign-off to report.
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
set left -1
for {set round 1} {$round <= $::env(ROUTE_ROUNDS)} {incr round} {
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -output_drc $reports/5_2_route_drc.rpt \
        -verbose 1 \
        -droute_end_iter $::env(ROUTE_ITERATIONS)

    set drc_report [open $reports/5_2_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
    close $drc_report
    puts "route: round $round leaves $violations violations"
    if {$violations == 0 || ($left >= 0 && $left - $violations < $::env(ROUTE_ROUND_GAIN) * $left)} {
        break
    }
    set left $violations
}

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The global route's diodes left no antenna fault, but the detailed router's
# layer choices broke the rule again on 151 nets. Diodes go in on the routed
# wires and the router mends their nets in a further call, twice at most.
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -output_drc $reports/5_2_route_drc.rpt \
        -verbose 1 \
        -droute_end_iter $::env(ROUTE_ITERATIONS)
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

set drc_report [open $reports/5_2_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report
set antennas [check_antennas]
puts "route: rule violations $violations, antenna violations $antennas"
check_supplies

# Extraction drops the router's patches, so the layout is saved before it.
source flow/common/save.tcl

# -----------------------------------------------------------------------------
# Routed timing
# -----------------------------------------------------------------------------

extract_corner_parasitics $reports/$stage_name.spef
check_timing_setup

foreach corner $corners {
    puts "corner $corner"
    report_checks -path_delay min_max -corner $corner -format summary -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
