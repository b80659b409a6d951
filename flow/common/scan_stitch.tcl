# =============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# =============================================================================

source flow/common/scan_cells.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock domain of each scan flop
# -----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [clock_root [$inst findITerm CLK]] root inverted
    if {$inverted} {
        error "[$inst getName] takes the falling edge of $root and belongs on no rising-edge chain"
    }
    dict lappend flops $root $inst
}

# -----------------------------------------------------------------------------
# Links that must stay together
# -----------------------------------------------------------------------------

# A flop whose output feeds only the data pin of one other flop, such as a
# synchronizer's first stage, is chained straight into that flop. Its output
# then reaches nothing else, and no chain ends on it.
proc only_load {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
        return ""
    }
    return [$load getInst]
}

# -----------------------------------------------------------------------------
# Chains by location
# -----------------------------------------------------------------------------

# Flops of the units in bands of four rows, taken band after band towards the
# given edge and alternating direction within each band
proc snake_order {units band_height towards} {
    set banded [lmap unit $units {
        list [expr {int([lindex $unit 1] / $band_height)}] [lindex $unit 0] [lindex $unit 2]
    }]
    set bands [lsort -integer -unique [lmap unit $banded {lindex $unit 0}]]
    if {$towards eq "south"} {
        set bands [lreverse $bands]
    }
    set order {}
    set band_index 0
    foreach band $bands {
        set row [lsearch -all -inline -integer -index 0 $banded $band]
        set row [lsort -real -index 1 [expr {$band_index % 2 ? "-decreasing" : "-increasing"}] $row]
        foreach unit $row { lappend order {*}[lindex $unit 2] }
        incr band_index
    }
    return $order
}

proc bit_range {text} {
    if {[regexp {^([0-9]+)-([0-9]+)$} $text -> first last]} {
        set bits {}
        for {set bit $first} {$bit <= $last} {incr bit} { lappend bits $bit }
        return $bits
    }
    return [list $text]
}

set chain_limit $::env(SCAN_CHAIN_LIMIT)
set band_height [expr {4 * 3.78}]
set chains {}

foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] root bit_text
    set bits [bit_range $bit_text]
    if {![dict exists $flops $root]} {
        error "no scan flop is clocked by $root"
    }
    set members [dict get $flops $root]

    set next {}
    set has_previous {}
    foreach inst $members {
        set follower [only_load $inst]
        if {$follower ne "" && $follower in $members && ![dict exists $has_previous $follower]} {
            dict set next $inst $follower
            dict set has_previous $follower 1
        }
    }
    set units {}
    foreach inst $members {
        if {[dict exists $has_previous $inst]} continue
        set unit [list $inst]
        while {[dict exists $next [lindex $unit end]]} {
            lappend unit [dict get $next [lindex $unit end]]
        }
        lassign [[lindex $unit 0] getLocation] x y
        lappend units [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $unit]
    }

    # West to east into one group a chain. Each chain runs south through the
    # west half of its group and back north through the east half, so that it
    # starts and ends near the scan pins on the north edge.
    set units [lsort -real -index 0 $units]
    set chain_count [llength $bits]
    set total [llength $members]
    set groups [lrepeat $chain_count {}]
    set placed 0
    foreach unit $units {
        set index [expr {min($chain_count - 1, $placed * $chain_count / $total)}]
        lset groups $index [concat [lindex $groups $index] [list $unit]]
        incr placed [llength [lindex $unit 2]]
    }

    foreach bit $bits group $groups {
        set half [expr {[llength $group] / 2}]
        set order [concat \
            [snake_order [lrange $group 0 $half-1] $band_height south] \
            [snake_order [lrange $group $half end] $band_height north]]
        if {[llength $order] > $chain_limit} {
            error "scan chain $bit holds [llength $order] flops, over $chain_limit"
        }
        dict set chains $bit $order
    }
}

# -----------------------------------------------------------------------------
# Wiring
# -----------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
        $q connect $net
    }
    return $net
}

set tie_cells {}
dict for {bit order} $chains {
    set previous_net [port_net "scan_in\[$bit\]"]
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $previous_net
        set previous_net [output_net $inst]
    }

    # The RTL ties each scan output low through a port buffer. That buffer now
    # takes the chain's last flop, and the tie cell goes if nothing else reads it.
    set out_net [port_net "scan_out\[$bit\]"]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $previous_net
    } else {
        if {$driver ne ""} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal]} { $iterm disconnect }
            }
        }
        set tie_net ""
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$bit"]
        [$buffer findITerm A] connect $previous_net
        [$buffer findITerm X] connect $out_net
        [$buffer findITerm VDD] connect [$block findNet VDD]
        [$buffer findITerm VSS] connect [$block findNet VSS]
        if {$driver ne ""} { lappend tie_cells $driver }
    }
    if {$tie_net ne ""} {
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} { lappend tie_cells [$iterm getInst] }
        }
    }
    puts "scan chain $bit: [llength $order] flops"
}

foreach tie [lsort -unique $tie_cells] {
    set output_used 0
    foreach iterm [$tie getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            set output_used 1
        }
    }
    if {!$output_used} {
        odb::dbInst_destroy $tie
    }
}

# Every scan flop must now be on a chain.
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] eq "NULL"} {
        error "[$inst getName] is on no scan chain"
    }
}
