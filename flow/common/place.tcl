# =============================================================================
# place.tcl : repair, detailed placement and placed timing
# =============================================================================

set stage_name 3_2_place
set stage_input $::env(BUILD_DIR)/3_1_place_gp.odb
source flow/common/load.tcl
source flow/common/checks.tcl

check_constraints_matched $sdc_messages

# Every switching port gets a buffer of its own, so the partition's pins see
# one known load and drive.
buffer_ports

if {[info exists ::env(TIE_FANOUT)]} {
    source flow/common/ties.tcl
}

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

check_timing_setup
check_supplies

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 > $reports/3_2_place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $reports/3_2_place_ends.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/3_2_place_hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/common/save.tcl
