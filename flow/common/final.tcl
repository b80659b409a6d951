# =============================================================================
# final.tcl : extracted timing at the slow and fast corners
# =============================================================================

set stage_name 6_final
set stage_input $::env(BUILD_DIR)/5_3_fill.odb
set corners {slow fast}
set clock_tree_built 1
source flow/common/load.tcl
source flow/common/checks.tcl

check_constraints_matched $sdc_messages
set_propagated_clock [all_clocks]

# Extraction drops the router's patches, so the layout is saved before it.
source flow/common/save.tcl
write_sdc -no_timestamp $build/$stage_name.sdc

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

extract_corner_parasitics $build/$stage_name.spef

# Port budgets count from the register nearest the mean clock arrival, which
# the constraints choose as they are read: read again on the extraction,
# they time the ports as sign-off does.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

check_timing_setup

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 3 > $reports/6_final_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 3 > $reports/6_final_hold_$corner.rpt
    puts "corner $corner"
    report_checks -path_delay min_max -corner $corner -format summary -digits 3
    report_clock_skew -corner $corner -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_tns -min -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
