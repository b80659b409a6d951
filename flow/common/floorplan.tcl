# =============================================================================
# floorplan.tcl : outline, scan flops, pins and grid of one level
# =============================================================================

set stage_name 2_floorplan
source flow/common/load.tcl
source flow/common/checks.tcl

check_constraints_matched $sdc_messages

source flow/$level/floorplan.tcl
source flow/common/tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)

if {[file exists flow/$level/macros.tcl]} {
    source flow/$level/macros.tcl
}

source flow/common/scan_swap.tcl

# Fences are made after the scan swap, which rebuilds every flop.
if {[file exists flow/$level/regions.tcl]} {
    source flow/$level/regions.tcl
}
source flow/$level/pins.tcl
source flow/$level/pdn.tcl

check_macros
check_supplies 0

report_design_area
source flow/common/save.tcl
