# =============================================================================
# place_gp.tcl : global placement with scan chains stitched
# =============================================================================

set stage_name 3_1_place_gp
set stage_input $::env(BUILD_DIR)/2_floorplan.odb
source flow/common/load.tcl
source flow/common/checks.tcl

check_constraints_matched $sdc_messages

# A layout is compared with another over several seeds of the placer.
set seed [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : 1}]
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -random_seed $seed

# Chains follow the first placement, and a second, incremental pass takes up
# the new scan wires.
source flow/common/scan_stitch.tcl
global_placement -incremental -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -random_seed $seed

check_timing_setup
check_macros
check_supplies 0

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
source flow/common/save.tcl
