# =============================================================================
# fill.tcl : filler cells in the routed rows
# =============================================================================

set stage_name 5_3_fill
set stage_input $::env(ROUTED)
source flow/common/load.tcl
source flow/common/checks.tcl

# Plain fillers only. The kit's decap cells break rule M1.b in the sign-off
# rule deck.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies

source flow/common/save.tcl
