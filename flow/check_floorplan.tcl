# =============================================================================
# check_floorplan.tcl : layout held to floorplan and scan targets
# =============================================================================

source flow/common/scan_cells.tcl

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach view $::env(BLOCK_LEFS) {
    read_lef $view
}
read_def $::env(CHECK_DEF)

set db     [ord::get_db]
set block  [ord::get_db_block]
set tech   [$db getTech]
set errors {}

proc fail {text} {
    lappend ::errors $text
    puts "FAIL $text"
}

proc microns {value} { ord::dbu_to_microns $value }

proc box_area {box} {
    expr {[microns [$box dx]] * [microns [$box dy]]}
}

puts "checking $::env(CHECK_DEF)"

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# Standard cells over the core less macros and hardened blocks. Placement
# repair may add up to UTILIZATION_GROWTH on top of the floorplan's target.
set core [$block getCoreArea]
set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        set cell_area [expr {$cell_area + [box_area [$inst getBBox]]}]
    }
}
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "the level's settings give no $name"
    }
    return $default
}

set target [expr {[info exists ::env(UTILIZATION)] ? $::env(UTILIZATION) : [setting TOP_UTILIZATION]}]
set growth [setting UTILIZATION_GROWTH 0.06]
set utilization [expr {$cell_area / ([box_area $core] - $macro_area)}]
puts [format "utilization %.2f%% against %.0f%%" [expr {100 * $utilization}] [expr {100 * $target}]]
if {$utilization < $target - 0.01 || $utilization > $target + $growth} {
    fail [format "utilization %.2f%% is outside %.0f%% -1 to +%.0f points" \
        [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $growth}]]
}

# -----------------------------------------------------------------------------
# Macros and keep-outs
# -----------------------------------------------------------------------------

set orientations [setting MACRO_ORIENTATIONS {R0 MX MY R180}]
set halo [setting MACRO_HALO 0]
set grid [$tech getManufacturingGrid]
foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {[$macro getOrient] ni $orientations} {
        fail "macro $name is turned [$macro getOrient], not one of $orientations"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
}

# No cell stands in a macro's halo or a hard placement blockage.
set keep_outs {}
set margin [ord::microns_to_dbu $halo]
foreach macro $macros {
    set box [$macro getBBox]
    lappend keep_outs [list "halo of [$macro getName]" [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] $macro]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keep_outs [list "placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out label x0 y0 x1 y1 owner
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            if {[incr intruders] <= 5} {
                fail "cell [$inst getName] lies in the $label"
            }
        }
    }
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells lie in keep-outs"
}
puts "macros [llength $macros], keep-outs [llength $keep_outs]"

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

set die [$block getDieArea]
set pin_count 0
foreach rule [setting PIN_SIDES] {
    lassign [split $rule :] side patterns
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set matched 0
        foreach pattern [split $patterns ,] {
            if {[string match $pattern $name]} { set matched 1 }
        }
        if {!$matched} continue
        incr pin_count
        set box [$bterm getBBox]
        set actual [expr {
            [$box yMax] == [$die yMax] ? "north" :
            [$box yMin] == [$die yMin] ? "south" :
            [$box xMax] == [$die xMax] ? "east"  :
            [$box xMin] == [$die xMin] ? "west"  : "inside"}]
        if {$actual ne $side} {
            fail "pin $name is on the $actual edge, not the $side"
        }
    }
}
set signal_pins [llength [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
}]]
if {$pin_count != $signal_pins} {
    fail "the pin side rules cover $pin_count of $signal_pins signal pins"
}
puts "pins on their sides: $pin_count"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

# The top signal layer and the supply pin layer come from the specification's
# limits file of the level.
set limits [open signoff/$::env(LEVEL).limits.toml]
set limit_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"([^"]+)"} $limit_text -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limit_text -> top_supply_layer

set highest_signal [lindex [split [setting SIGNAL_LAYERS] -] 1]
if {$highest_signal ne $top_layer} {
    fail "signal routing reaches $highest_signal, while the limit is $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne $top_supply_layer} {
                    fail "supply pin [$bterm getName] is on [$layer getName], not $top_supply_layer"
                }
            } elseif {[$layer getRoutingLevel] > $top_level} {
                fail "pin [$bterm getName] is on [$layer getName], above $top_layer"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
            break
        }
    }
}
puts "routing layers: signals to $top_layer, supply pins on $top_supply_layer"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Nets reached from one net through the buffers and inverter pairs that
# repair may have added, each with the parity of its inversions
proc buffered_nets {net} {
    set nets [list $net 0]
    for {set index 0} {$index < [llength $nets]} {incr index 2} {
        lassign [lrange $nets $index $index+1] current parity
        foreach iterm [$current getITerms] {
            set cell   [$iterm getInst]
            set master [[$cell getMaster] getName]
            if {[[$iterm getMTerm] getName] ne "A"} continue
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                set output [[$cell findITerm X] getNet]
                set flip 0
            } elseif {[string match sg13g2_inv_* $master]} {
                set output [[$cell findITerm Y] getNet]
                set flip 1
            } else {
                continue
            }
            if {$output ne "NULL" && ![dict exists $nets $output]} {
                lappend nets $output [expr {$parity ^ $flip}]
            }
        }
    }
    return $nets
}

set limit [setting SCAN_CHAIN_LIMIT]
set on_chain {}
set chains 0
foreach entry [setting SCAN_CHAINS] {
    lassign [split $entry :] root bit_text
    if {[regexp {^([0-9]+)-([0-9]+)$} $bit_text -> first last]} {
        set bits {}
        for {set bit $first} {$bit <= $last} {incr bit} { lappend bits $bit }
    } else {
        set bits [list $bit_text]
    }
    foreach bit $bits {
        incr chains
        set in_term [$block findBTerm "scan_in\[$bit\]"]
        set out_term [$block findBTerm "scan_out\[$bit\]"]
        if {$in_term eq "NULL" || $out_term eq "NULL" || [$in_term getNet] eq "NULL"} {
            fail "scan chain $bit has no ports"
            continue
        }
        set out_net [$out_term getNet]
        set net [$in_term getNet]
        set length 0
        set last ""
        while 1 {
            set next ""
            foreach {reached parity} [buffered_nets $net] {
                foreach iterm [$reached getITerms] {
                    if {[[$iterm getMTerm] getName] eq "SCD" && !$parity} {
                        set next [$iterm getInst]
                    }
                }
            }
            if {$next eq ""} break
            if {[dict exists $on_chain [$next getName]]} {
                fail "[$next getName] is on chain $bit and on chain [dict get $on_chain [$next getName]]"
                break
            }
            dict set on_chain [$next getName] $bit
            lassign [clock_root [$next findITerm CLK]] flop_root inverted
            if {$flop_root ne $root || $inverted} {
                fail "[$next getName] on chain $bit is clocked by [expr {$inverted ? "the falling edge of " : ""}]$flop_root, not $root"
            }
            incr length
            set last $next
            set net [[$next findITerm Q] getNet]
        }
        # The chain's last flop must reach scan_out through buffers alone.
        if {$net eq "NULL" || ![dict exists [buffered_nets $net] $out_net] || [dict get [buffered_nets $net] $out_net]} {
            fail "scan chain $bit does not end on scan_out\[$bit\]"
        }
        if {$length > $limit} {
            fail "scan chain $bit holds $length flops, over $limit"
        }
        # A chain that ends on a synchronizer's first stage gives that stage a
        # second reader, which breaks the synchronizer. Such a stage feeds one
        # flop's data pin and nothing else but the way out to scan_out.
        if {$last ne ""} {
            set flop_inputs 0
            set other_readers 0
            foreach iterm [[[$last findITerm Q] getNet] getITerms] {
                if {[$iterm isOutputSignal]} continue
                set cell [$iterm getInst]
                set pin  [[$iterm getMTerm] getName]
                if {$pin eq "D" && [string match sg13g2_sdf* [[$cell getMaster] getName]]} {
                    incr flop_inputs
                } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]] &&
                          [dict exists [buffered_nets [[$cell findITerm X] getNet]] $out_net]} {
                    continue
                } else {
                    incr other_readers
                }
            }
            if {$flop_inputs == 1 && $other_readers == 0} {
                fail "scan chain $bit ends on [$last getName], which feeds only a flop's data pin"
            }
        }
        puts "scan chain $bit ($root): $length flops"
    }
}

set plain 0
set loose 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} {
        if {![dict exists $on_chain [$inst getName]] && [incr loose] <= 5} {
            fail "scan flop [$inst getName] is on no chain"
        }
    } elseif {[dict exists $scan_twins $name]} {
        lassign [clock_root [$inst findITerm CLK]] root inverted
        if {!$inverted} {
            incr plain
            if {$plain <= 5} { fail "flop [$inst getName] is no scan flop" }
        }
    }
}
if {$loose > 5} {
    fail "[expr {$loose - 5}] more scan flops are on no chain"
}
if {$plain > 5} {
    fail "[expr {$plain - 5}] more flops are no scan flops"
}
puts "scan chains: $chains, flops on chains: [dict size $on_chain]"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $errors]} {
    puts "FLOORPLAN CHECK FAILED: [llength $errors] faults"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
