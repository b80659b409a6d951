# =============================================================================
# global_route.tcl : global route trial of the placed top
# =============================================================================

set stage_name 5_1_global_route
set stage_input $::env(BUILD_DIR)/3_2_place.odb
source flow/common/load.tcl

# The same shares of each layer are held back as in the routing stage, so
# that a trial without overflow predicts a detailed route that closes.
foreach adjustment $::env(LAYER_ADJUSTMENTS) {
    lassign [split $adjustment :] layer share
    set_global_routing_layer_adjustment $layer $share
}
source flow/rxfe/pin_edges.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)

global_route -allow_congestion -verbose \
    -guide_file $reports/5_1_global_route.guide \
    -congestion_report_file $reports/5_1_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
write_def $build/$stage_name.def
