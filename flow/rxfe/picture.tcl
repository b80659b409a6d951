# =============================================================================
# picture.tcl : generates doc/images/LEVEL_placed.png from the placed DEF
# =============================================================================

# Runs in openroad from the project root, with QT_QPA_PLATFORM=offscreen
# and LEVEL set to rxchan or rxfe.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "rxfe"}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
if {$level eq "rxfe"} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
    read_lef $build/rxchan/views/rxchan.lef
}
read_def $build/$level/3_2_place.def

# Cells and macro outlines only. Wires, grid and pins would hide the cells.
set width [dict get {rxfe 900 rxchan 360} $level]
save_image -width $width \
    -display_option {{Layers/*} false} \
    -display_option {{Nets/*} false} \
    -display_option {{Misc/Instances/Names} false} \
    doc/images/${level}_placed.png
