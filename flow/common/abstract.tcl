# =============================================================================
# abstract.tcl : LEF abstract and timing view of a block
# =============================================================================

# The constraints leave the port drivers out of a timing view, since the top
# adds its own and the model would otherwise count them into every arc.
set timing_view 1
set stage_input $::env(ABSTRACT_SOURCE)
source flow/common/load.tcl

set views $build/abstract
file mkdir $views

estimate_parasitics -placement
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
}
write_timing_model -library_name $::env(TOP)_$corner $views/$::env(TOP)_$corner.lib
