# =============================================================================
# checks.tcl : stage checks that stop the flow
# =============================================================================

# Every SDC line must match something, so an unmatched name fails the stage.
proc check_constraints_matched {text} {
    set misses [regexp -all -inline -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing).*$} $text]
    if {[llength $misses]} {
        error "constraints that match nothing:\n[join $misses \n]"
    }
}

# check_setup must print nothing: no unconstrained endpoint, unclocked register,
# missing port delay, loop or clock conflict.
proc check_timing_setup {} {
    sta::with_output_to_variable report { check_setup -verbose }
    if {[string trim $report] ne ""} {
        error "timing setup is not clean:\n$report"
    }
}

# Macros lie inside the core, on the manufacturing grid, fixed and apart.
proc check_macros {} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set grid   [[[ord::get_db] getTech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }]
    foreach macro $macros {
        set box  [$macro getBBox]
        set name [$macro getName]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
            error "macro $name is not fixed"
        }
    }
    foreach first $macros {
        set a [$first getBBox]
        foreach second $macros {
            if {[$first getName] >= [$second getName]} continue
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                error "macros [$first getName] and [$second getName] overlap"
            }
        }
    }
    return [llength $macros]
}

# Every supply pin is on its net and each supply net is one connected grid.
# Before legal placement the grid is judged without the cells.
proc check_supplies {{cells_placed 1}} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
    set scope [expr {$cells_placed ? {} : {-floorplanning}}]
    foreach net {VDD VSS} {
        if {![check_power_grid -net $net {*}$scope]} {
            error "supply net $net has unconnected parts"
        }
    }
}
