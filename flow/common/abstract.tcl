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
    extract_corner_parasitics $views/$::env(TOP).spef
} else {
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------

# Every layer up to the block's highest signal layer is blocked whole. The
# layers between that and TopMetal1 hold only the block's grid, so their
# shapes are kept exact and the level above routes between the straps. Fully
# blocked, Metal5 over the four partitions took the top's east-west tracks
# over more than half of its die.
proc obstruction_layers {lef_file} {
    set layers {}
    set layer ""
    set inside 0
    set file [open $lef_file]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
            set inside 0
        } elseif {$inside} {
            regexp {^\s*LAYER\s+(\S+)} $line -> layer
            if {$layer ne ""} {
                dict lappend layers $layer $line
            }
        }
    }
    close $file
    return $layers
}

if {$corner eq "slow"} {
    set lef $views/$::env(TOP).lef
    write_abstract_lef -bloat_occupied_layers $lef.blocked
    write_abstract_lef -bloat_factor 0 $lef.exact

    set tech        [[ord::get_db] getTech]
    set signal_high [[$tech findLayer [lindex [split $::env(SIGNAL_LAYERS) -] 1]] getRoutingLevel]
    set grid_pins   [[$tech findLayer TopMetal1] getRoutingLevel]
    set exact       [obstruction_layers $lef.exact]
    set open_layers {}
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level > $signal_high && $level < $grid_pins && [dict exists $exact [$layer getName]]} {
            lappend open_layers [$layer getName]
        }
    }

    set file [open $lef.blocked]
    set blocked [split [read $file] \n]
    close $file
    set output {}
    set inside 0
    set skip 0
    foreach line $blocked {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
            set inside 0
            set skip 0
        } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set skip [expr {$layer in $open_layers}]
            if {$skip} {
                lappend output {*}[dict get $exact $layer]
                continue
            }
        }
        if {!$skip} {
            lappend output $line
        }
    }
    set file [open $lef w]
    puts -nonewline $file [join $output \n]
    close $file
    file delete $lef.blocked $lef.exact
    puts "abstract: exact obstructions on [expr {[llength $open_layers] ? $open_layers : {no layer}}]"
}

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------

write_timing_model -library_name $::env(TOP)_$corner $views/$::env(TOP)_$corner.lib
