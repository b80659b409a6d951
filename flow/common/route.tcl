# =============================================================================
# route.tcl : detailed route and its rule check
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

# A level whose router does not converge stops after ROUTE_ITERATIONS
# passes and keeps the violations that are left, for sign-off to report.
set iteration_options {}
if {[info exists ::env(ROUTE_ITERATIONS)]} {
    set iteration_options [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
}

lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $reports/5_2_route_drc.rpt \
    -verbose 1 \
    {*}$iteration_options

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
