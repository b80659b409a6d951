# =============================================================================
# abstract.tcl : LEF abstract and timing view of a block
# =============================================================================

# The constraints leave the port drivers out of a timing view, since the top
# adds its own and the model would otherwise count them into every arc.
set timing_view 1
set stage_input $::env(ABSTRACT_SOURCE)

# A routed source has its clock tree, so port budgets count from the mean
# clock arrival and the wires are extracted rather than estimated.
set routed [expr {[info exists ::env(ABSTRACT_ROUTED)] && $::env(ABSTRACT_ROUTED)}]
set clock_tree_built $routed
source flow/common/load.tcl

set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/abstract"}]
file mkdir $views

if {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $views/$::env(TOP)_$corner.spef
    read_spef $views/$::env(TOP)_$corner.spef
} else {
    estimate_parasitics -placement
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
}
write_timing_model -library_name $::env(TOP)_$corner $views/$::env(TOP)_$corner.lib
