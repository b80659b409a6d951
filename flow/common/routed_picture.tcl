# =============================================================================
# routed_picture.tcl : picture of a routed level for the documents
# =============================================================================

# Runs in openroad from the project root, with QT_QPA_PLATFORM=offscreen,
# LEVEL set and BUILD pointing at the build folder that holds the level.
set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
if {$level eq "rxfe"} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
    read_lef $build/rxchan/views/rxchan.lef
}
read_def $build/$level/6_final.def

# Signal wires and the grid, without fillers, so that the routing shows.
# The top's grid straps would cover its signal wires.
set grid_options {}
if {$level eq "rxfe"} {
    foreach layer {TopMetal1 TopVia2 TopMetal2} {
        lappend grid_options -display_option [list Layers/$layer false]
    }
}
save_image -width [dict get {rxfe 900 rxchan 420} $level] {*}$grid_options \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Misc/Instances/Names} false} \
    -display_option {{Layers/Metal1} false} \
    -display_option {{Layers/Via1} false} \
    -display_option {{Layers/Via2} false} \
    -display_option {{Layers/Via3} false} \
    -display_option {{Layers/Via4} false} \
    -display_option {{Layers/TopVia1} false} \
    doc/images/${level}_routed.png
