# =============================================================================
# global_route.tcl : global route, repair and antenna diodes
# =============================================================================

set stage_name 5_1_grt
set stage_input $::env(BUILD_DIR)/4_cts.odb
set corners {slow fast}
set clock_tree_built 1
source flow/common/load.tcl
source flow/common/checks.tcl

check_constraints_matched $sdc_messages
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Metal2 carries the pin access of every cell, so it gives up the most of its
# tracks. The rest keep enough back that detailed routing closes quickly.
foreach adjustment $::env(LAYER_ADJUSTMENTS) {
    lassign [split $adjustment :] layer share
    set_global_routing_layer_adjustment $layer $share
}
if {[file exists flow/$level/pin_edges.tcl]} {
    source flow/$level/pin_edges.tcl
}

# A level may keep overflow that is spread thin, for the detailed router to
# resolve. Without ROUTE_OVERFLOW the stage stops on any.
set overflow_options {}
if {[info exists ::env(ROUTE_OVERFLOW)] && $::env(ROUTE_OVERFLOW)} {
    set overflow_options -allow_congestion
}

global_route -verbose {*}$overflow_options \
    -guide_file $reports/5_1_grt.guide \
    -congestion_report_file $reports/5_1_congestion.rpt

estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
# Timing repair removes and moves buffers, and left slew and load faults
# that the first repair had mended or not yet seen. A level may repair slew
# and load once more after it, with a margin in percent for the growth of
# its wires from the global to the detailed route.
if {[info exists ::env(LOAD_REPAIR_MARGIN)] && $::env(LOAD_REPAIR_MARGIN) ne ""} {
    repair_design -slew_margin $::env(LOAD_REPAIR_MARGIN) -cap_margin $::env(LOAD_REPAIR_MARGIN)
}
detailed_placement
global_route -end_incremental

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
puts "antenna violations left: [check_antennas]"

check_timing_setup
check_supplies

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/5_1_grt_hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/common/save.tcl
