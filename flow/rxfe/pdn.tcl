# =============================================================================
# pdn.tcl : rxfe grid, bank straps and partition joins
# =============================================================================

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Gaps between macros in the partition row
# -----------------------------------------------------------------------------

set partitions [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rxchan"} continue
    list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]
}]]
# The foot streets lie beside the lowest bank of the gap.
set center [lindex [lsort -real -index 2 [lmap inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "rxchan"} continue
    list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]
}]] 0]
# The partitions of a pair may abut, and then leave no channel.
set channels {}
foreach {west east} {0 1 2 3} {
    if {[lindex $partitions $east 0] > [lindex $partitions $west 1]} {
        lappend channels [list [lindex $partitions $west 1] [lindex $partitions $east 0]]
    }
}

# -----------------------------------------------------------------------------
# TopMetal1 pattern
# -----------------------------------------------------------------------------

# Pattern straps are 10 um wide and alternate between the supplies every
# 30 um. A channel of 26 um can hold one of them, and then has no room left
# for a strap of the other supply. The pattern's phase is therefore chosen
# in the middle of the widest range that keeps every pattern strap out of
# both channels. Straps that overlap a channel's edge are cut by the
# partition halo, and the channel takes one narrow strap of each supply.
set partition_halo $::env(MACRO_HALO)
set strap_width    10.0
set strap_pitch    60.0
set strap_step     [expr {$strap_pitch / 2.0}]

proc strap_fits {center west east} {
    set half [expr {$::strap_width / 2.0}]
    expr {$center - $half >= $west + $::partition_halo && $center + $half <= $east - $::partition_halo}
}

set free_phases {}
for {set tenth 0} {$tenth < 10 * $strap_step} {incr tenth} {
    set phase [expr {$tenth / 10.0}]
    set clear 1
    foreach channel $channels {
        lassign $channel west east
        set first [expr {$phase + ceil(($west - $phase) / $strap_step) * $strap_step}]
        if {[strap_fits $first $west $east]} {
            set clear 0
        }
    }
    lappend free_phases $clear
}
set best_start  -1
set best_length 0
if {[llength $channels] == 0} {
    set best_start  0
    set best_length [llength $free_phases]
}
for {set start 0} {$start < [llength $free_phases] && [llength $channels]} {incr start} {
    set previous [expr {($start - 1) % [llength $free_phases]}]
    if {![lindex $free_phases $start] || [lindex $free_phases $previous]} continue
    set length 0
    while {$length < [llength $free_phases] &&
           [lindex $free_phases [expr {($start + $length) % [llength $free_phases]}]]} {
        incr length
    }
    if {$length > $best_length} {
        set best_start  $start
        set best_length $length
    }
}
if {$best_length == 0} {
    error "every TopMetal1 pattern phase puts a strap inside a partition channel"
}
set strap_phase [expr {fmod(($best_start + $best_length / 2) / 10.0, $strap_step)}]
set strap_offset [expr {$strap_phase < $strap_width / 2.0 ? $strap_phase + $strap_step : $strap_phase}]
puts [format "grid: TopMetal1 pattern offset %.1f um, %.1f um of phase clear of the channels" \
    $strap_offset [expr {$best_length / 10.0}]]

# -----------------------------------------------------------------------------
# Top grid
# -----------------------------------------------------------------------------

# TopMetal1 runs north-south over the bands and banks and stops at the
# partitions, whose own TopMetal1 straps are their supply pins. TopMetal2
# runs east-west over everything.
define_pdn_grid -name top_grid -voltage_domains CORE

add_pdn_stripe -grid top_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top_grid -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 8.0

# Channels and streets are narrower than the TopMetal1 pitch, so a gap may
# lack one supply and its rows would float. The partition grid cuts every
# strap that comes within its halo of a partition, as one that came 0.84 um
# from u_chan3 was dropped with every row of the east channel. Each gap then
# gets a strap of every supply that no remaining pattern strap gives it,
# clear of those that remain. The halo can be no wider than the rows' own.
proc pattern_straps {west east west_partition east_partition} {
    set half [expr {$::strap_width / 2.0}]
    set straps {}
    foreach {net first} [list VSS $::strap_offset VDD [expr {$::strap_offset + $::strap_step}]] {
        for {set center $first} {$center - $half < $east} {set center [expr {$center + $::strap_pitch}]} {
            if {$center + $half <= $west} continue
            if {$west_partition && $center - $half < $west + $::partition_halo} continue
            if {$east_partition && $center + $half > $east - $::partition_halo} continue
            lappend straps [list $net $center $half]
        }
    }
    return $straps
}

proc fill_gap {west east west_partition east_partition die_width} {
    set straps    [pattern_straps $west $east $west_partition $east_partition]
    set half      1.0
    set clearance 2.0
    set edge      6.0
    foreach net {VDD VSS} {
        if {[lsearch -index 0 $straps $net] >= 0} continue
        set found ""
        for {set center [expr {$west + $edge + $half}]} {$center <= $east - $edge - $half} \
                {set center [expr {$center + 0.5}]} {
            set clear 1
            foreach strap $straps {
                lassign $strap - other other_half
                if {abs($center - $other) < $other_half + $half + $clearance} {
                    set clear 0
                }
            }
            if {$clear} {
                set found $center
                break
            }
        }
        if {$found eq ""} {
            error [format "no room for a %s strap between %.2f and %.2f um" $net $west $east]
        }
        add_pdn_stripe -grid top_grid -layer TopMetal1 -width [expr {2 * $half}] -pitch $die_width \
            -offset $found -number_of_straps 1 -nets $net
        lappend straps [list $net $found $half]
    }
}

foreach channel $channels {
    fill_gap {*}$channel 1 1 $die_width
}
fill_gap [lindex $partitions 1 1] [lindex $center 0] 1 0 $die_width
fill_gap [lindex $center 1] [lindex $partitions 2 0] 0 1 $die_width

# Each rail joins a strap through a via stack two cuts wide. A stack as wide
# as the strap would close a strap's width of vertical tracks at every row.
add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------

# Metal5 straps cross every Metal4 supply pin of an upright bank. Three
# pairs a bank put a VDD strap over both the VDD! and the VDDARRAY! stretch
# in either orientation and leave most Metal5 tracks over the banks to
# signals.
define_pdn_grid -name bank_grid -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -orient {R0 MX MY R180} \
    -voltage_domains CORE

add_pdn_stripe -grid bank_grid -layer Metal5 -width 3.0 -pitch 39.2 -offset 6.0
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}

# A turned bank's Metal4 supply pins run east-west, along the Metal5
# straps, so the top's TopMetal1 straps over it take stacked vias down to
# every pin they cross. The long VDD! pins in the middle of the bank and
# the VDDARRAY! stretch are each wider than the strap pitch, so every
# supply is reached.
define_pdn_grid -name turned_bank_grid -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -orient {R90 R270} \
    -voltage_domains CORE
add_pdn_connect -grid turned_bank_grid -layers {Metal4 TopMetal1}

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

define_pdn_grid -name partition_grid -macro -cells rxchan -voltage_domains CORE -halo $partition_halo
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}

pdngen -dont_add_pins

# Where a TopMetal1 strap stands over a bank's edge and the first rows
# beside it, the grid builder puts a rail's via stack, clipped to the
# strap's last 2 um, beside the bank's own Metal5 to TopMetal1 array, and
# their TopVia1 cuts come closer than the rules allow (TV1.a and TV1.b at
# a north column's edge). There the rail stack loses its one TopVia1 cut.
# Its Metal5 pad lies on the bank's Metal5 strap of the same supply, so
# the rail still reaches the strap through the bank's array.
proc via_box {wire} {
    list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
}
# the rail via touches the array, and its middle lies on the array's
# Metal5 strap, so that its pad joins that strap
proc rail_on_array {rail array} {
    lassign $rail rx0 ry0 rx1 ry1
    lassign $array ax0 ay0 ax1 ay1
    set middle [expr {($ry0 + $ry1) / 2}]
    expr {$rx0 <= $ax1 && $ax0 <= $rx1 && $middle > $ay0 && $middle < $ay1}
}
set top_via1 [[[ord::get_db] getTech] findLayer TopVia1]
set removed_cuts 0
foreach net_name {VDD VSS} {
    set single {}
    set arrays {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} continue
            set via [$wire getBlockVia]
            set cuts 0
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq $top_via1} { incr cuts }
            }
            if {$cuts == 1} {
                lappend single $wire
            } elseif {$cuts > 2} {
                lappend arrays [via_box $wire]
            }
        }
    }
    foreach wire $single {
        foreach array $arrays {
            if {[rail_on_array [via_box $wire] $array]} {
                odb::dbSBox_destroy $wire
                incr removed_cuts
                break
            }
        }
    }
}
puts "grid: $removed_cuts rail TopVia1 cuts removed beside bank via arrays"

# Where a TopMetal1 strap overhangs a bank's east or west edge, a rail's via
# stack in the first row beside the bank puts its Metal5 pad 0.03 um from the
# end of the bank's Metal5 strap of the same supply (M5.b at bank 13's and
# bank 15's east edges). The gap is filled, so that pad and strap are one
# shape.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set notch  [ord::microns_to_dbu 0.21]
set bridged 0
foreach net_name {VDD VSS} {
    set swire  [lindex [[$block findNet $net_name] getSWires] 0]
    set straps {}
    set pads   {}
    foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $metal5} continue
        if {[$wire getDY] >= [ord::microns_to_dbu 2.9]} {
            lappend straps [via_box $wire]
        } elseif {[$wire getWireShapeType] eq "DRCFILL"} {
            lappend pads [via_box $wire]
        }
    }
    foreach pad $pads {
        lassign $pad px0 py0 px1 py1
        foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            if {$px1 <= $sx0 || $px0 >= $sx1} continue
            if {$py0 > $sy1 && $py0 - $sy1 < $notch} {
                odb::dbSBox_create $swire $metal5 $px0 $sy1 $px1 $py0 STRIPE
                incr bridged
            } elseif {$sy0 > $py1 && $sy0 - $py1 < $notch} {
                odb::dbSBox_create $swire $metal5 $px0 $py1 $px1 $sy0 STRIPE
                incr bridged
            }
        }
    }
}
puts "grid: $bridged Metal5 notches between rail pads and bank straps filled"

# A partition's supply pins are TopMetal1 straps 4 um wide over its whole
# height, and over the partitions they are the grid's only north-south
# metal. At 4 um the top's static drop on VSS reached 0.90% at the
# partitions' centres against 0.8%. Each pin gets a strap of the top's
# width on top of it, centred on the pin and as long as it, so the pin and
# the strap are one shape of the same supply. The next pin of the other
# supply stays 23 um away, and no strap comes within 10 um of a partition's
# edge.
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
set half_strap [ord::microns_to_dbu [expr {$strap_width / 2.0}]]
set widened 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rxchan"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
        set swire [lindex [$net getSWires] 0]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {$layer ne $top_metal1} continue
            set middle [expr {([$rect xMin] + [$rect xMax]) / 2}]
            odb::dbSBox_create $swire $top_metal1 [expr {$middle - $half_strap}] [$rect yMin] \
                [expr {$middle + $half_strap}] [$rect yMax] STRIPE
            incr widened
        }
    }
}
if {$widened == 0} {
    error "no TopMetal1 supply pin of a partition to widen"
}
puts "grid: $widened partition supply pins widened to $strap_width um on TopMetal1"

# -----------------------------------------------------------------------------
# Supply taps
# -----------------------------------------------------------------------------

# Each rail is fed at three points of the south edge and three of the north
# edge, so the grid is judged from its real taps and not from every strap
# end. A tap is a TopMetal2 stub from the rail's outermost strap to the die
# edge, where a wire of the chip can meet it. Where the other rail's strap
# lies between, that strap is cut around the stub and its TopVia2 cuts there
# are removed; TopMetal1 still joins its pieces.
set tap_length    30.0
set tap_clearance 5.0
set top_metal2 [[[ord::get_db] getTech] findLayer TopMetal2]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# full-length TopMetal2 straps as {net y_low y_high sbox}
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $top_metal2} continue
            if {[ord::dbu_to_microns [expr {[$wire xMax] - [$wire xMin]}]] < $die_width / 2.0} continue
            lappend straps [list $net_name [$wire yMin] [$wire yMax] $wire]
        }
    }
}
set straps [lsort -integer -index 1 $straps]

proc cut_strap {sbox x_low x_high} {
    set swire [$sbox getSWire]
    set layer [$sbox getTechLayer]
    lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] west south east north
    set type [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
    set pieces {}
    if {$x_low > $west} {
        lappend pieces [odb::dbSBox_create $swire $layer $west $south $x_low $north $type]
    }
    if {$x_high < $east} {
        lappend pieces [odb::dbSBox_create $swire $layer $x_high $south $east $north $type]
    }
    foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set via [$wire getBlockVia]
        if {$via eq "NULL" || [$via getTopLayer] ne $layer} continue
        if {[$wire xMax] > $x_low && [$wire xMin] < $x_high && [$wire yMax] > $south && [$wire yMin] < $north} {
            odb::dbSBox_destroy $wire
        }
    }
    return $pieces
}

foreach edge {south north} {
    set order [expr {$edge eq "south" ? $straps : [lreverse $straps]}]
    set outer [lindex $order 0]
    foreach net_name {VSS VDD} offset {-25.0 25.0} {
        set net   [$block findNet $net_name]
        set index [lsearch -index 0 $order $net_name]
        lassign [lindex $order $index] - y_low y_high
        set bterm [$block findBTerm $net_name]
        if {$bterm eq "NULL"} {
            set bterm [odb::dbBTerm_create $net $net_name]
        }
        $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
        $bterm setIoType INOUT
        foreach sixths {1 3 5} {
            set middle [expr {$sixths * $die_width / 6.0 + $offset}]
            set west [ord::microns_to_dbu [expr {$middle - $tap_length / 2.0}]]
            set east [ord::microns_to_dbu [expr {$middle + $tap_length / 2.0}]]
            if {$index > 0} {
                set gap [ord::microns_to_dbu $tap_clearance]
                set outer_sbox ""
                foreach piece [lindex $order 0 3] {
                    if {[$piece xMin] <= $west && [$piece xMax] >= $east} { set outer_sbox $piece }
                }
                if {$outer_sbox eq ""} {
                    error "no outer strap under the $net_name tap at $middle um on the $edge edge"
                }
                set pieces [cut_strap $outer_sbox [expr {$west - $gap}] [expr {$east + $gap}]]
                set kept [lsearch -all -inline -not -exact [lindex $order 0 3] $outer_sbox]
                lset order 0 3 [concat $kept $pieces]
            }
            if {$edge eq "south"} {
                set box [list $west 0 $east $y_high]
            } else {
                set box [list $west $y_low $east [ord::microns_to_dbu $die_height]]
            }
            odb::dbSBox_create [lindex [$net getSWires] 0] $top_metal2 {*}$box STRIPE
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $top_metal2 {*}$box
            $pin setPlacementStatus FIRM
        }
    }
    puts "grid: taps on the $edge edge, [lindex $outer 0] outermost"
}

# -----------------------------------------------------------------------------
# South band under the partitions
# -----------------------------------------------------------------------------

# The band's lower rows hold the port buffers of the ADC inputs and bus
# outputs; its top row lies in the partition halo. The halo cut leaves no
# row under the partitions and the top's straps stop at them, so the rows
# and their supply are made here. The partitions obstruct TopMetal1 over
# their whole outline, so nothing of the top's reaches their supply pins
# from below:
# - VSS: the top's lowest TopMetal2 strap runs through the band. Under each
#   VSS pin of a partition a TopMetal1 stub stands in the band, with a
#   TopVia2 array of three rows onto that strap.
# - VDD: a TopMetal1 strip along the die's south edge under the partitions
#   meets the TopMetal2 taps of VDD there, and under each VDD pin a stub
#   rises from the strip.
# Each stub takes a via stack down to every Metal1 rail of its supply. The
# band's first row is flipped, so that its rails are VDD, VSS and VDD from
# the south, and each supply's stubs reach its rails without crossing the
# strip. The stacks are copies of the grid builder's own stack from a rail
# to a TopMetal1 strap of the same width.
set core_box   [$block getCoreArea]
set band_south [$core_box yMin]
set row_site   [[lindex [$block getRows] 0] getSite]
set site_dbu   [$row_site getWidth]
set row_dbu    [$row_site getHeight]
set tech       [[ord::get_db] getTech]
set metal1     [$tech findLayer Metal1]
set rail_half  [ord::microns_to_dbu 0.22]
set halo_dbu   [ord::microns_to_dbu $partition_halo]
set strip_low  [ord::microns_to_dbu 0.4]
set strip_high [ord::microns_to_dbu 2.8]
set stub_gap   [ord::microns_to_dbu 2.0]
set vss_low    [expr {$strip_high + [ord::microns_to_dbu 1.8]}]

# The grid builder's stack from a rail to a pattern strap: every via under
# TopMetal1 and every fill shape centred on one rail via of the first layer
proc rail_stack {net_name} {
    set swire [lindex [[[ord::get_db_block] findNet $net_name] getSWires] 0]
    set centres {}
    foreach wire [$swire getWires] {
        if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} continue
        if {[[[$wire getBlockVia] getBottomLayer] getName] ne "Metal1"} continue
        lappend centres [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [expr {([$wire yMin] + [$wire yMax]) / 2}]]
    }
    foreach centre $centres {
        lassign $centre cx cy
        set parts {}
        set top 0
        foreach wire [$swire getWires] {
            if {([$wire xMin] + [$wire xMax]) / 2 != $cx || ([$wire yMin] + [$wire yMax]) / 2 != $cy} continue
            if {[$wire isVia]} {
                set via [$wire getBlockVia]
                if {$via eq "NULL"} continue
                set top_layer [[$via getTopLayer] getName]
                if {$top_layer eq "TopMetal2"} continue
                if {$top_layer eq "TopMetal1" && [$wire getDX] == [ord::microns_to_dbu $::strap_width]} {
                    set top 1
                }
                lappend parts [list via $via]
            } elseif {[$wire getWireShapeType] eq "DRCFILL"} {
                lappend parts [list fill [$wire getTechLayer] [expr {[$wire xMin] - $cx}] [expr {[$wire yMin] - $cy}] \
                    [expr {[$wire xMax] - $cx}] [expr {[$wire yMax] - $cy}]]
            }
        }
        if {$top && [llength $parts] >= 5} {
            return $parts
        }
    }
    error "no rail via stack onto a $::strap_width um TopMetal1 strap of $net_name to copy"
}

proc place_stack {net_name parts x y} {
    set swire [lindex [[[ord::get_db_block] findNet $net_name] getSWires] 0]
    foreach part $parts {
        if {[lindex $part 0] eq "via"} {
            odb::dbSBox_create $swire [lindex $part 1] $x $y STRIPE
        } else {
            lassign $part - layer x0 y0 x1 y1
            odb::dbSBox_create $swire $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] DRCFILL
        }
    }
}

# TopVia2 arrays of the grid builder's cut, spacing and enclosures, with
# the given rows and columns
proc top_via {rows columns} {
    set block [ord::get_db_block]
    set name "band_via6_7_${rows}x${columns}"
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set source ""
    foreach candidate [$block getVias] {
        if {[string match {via6_7_*} [$candidate getName]] && [$candidate hasParams]} {
            set source $candidate
            break
        }
    }
    if {$source eq ""} {
        error "no TopVia2 array of the grid builder to copy"
    }
    set params [$source getViaParams]
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
    return $via
}

proc box_of {via layer} {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "via [$via getName] has no $layer shape"
}

# TopMetal2 shapes of a supply as {x_low y_low x_high y_high}
proc top_shapes {net_name} {
    set layer [[[ord::get_db] getTech] findLayer TopMetal2]
    set shapes {}
    foreach wire [[lindex [[[ord::get_db_block] findNet $net_name] getSWires] 0] getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
        lappend shapes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
    return $shapes
}

set stacks     [dict create VSS [rail_stack VSS] VDD [rail_stack VDD]]
set strap_via  [top_via 3 5]
set tap_via    [top_via 1 10]
lassign [box_of $strap_via TopMetal1] - strap_via_m1_low - strap_via_m1_high
lassign [box_of $strap_via TopMetal2] - strap_via_m2_low - strap_via_m2_high
lassign [box_of $tap_via TopMetal1] tap_via_west tap_via_m1_low tap_via_east tap_via_m1_high
lassign [box_of $tap_via TopMetal2] - tap_via_m2_low - tap_via_m2_high
set vss_shapes [top_shapes VSS]
set vdd_shapes [top_shapes VDD]

set band_rows    0
set band_stacks  0
set strap_vias   0
set tap_vias     0
set vdd_swire    [lindex [[$block findNet VDD] getSWires] 0]
set strips       {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rxchan"} continue
    set box [$inst getBBox]
    set count [expr {([$box yMin] - $halo_dbu - $band_south) / $row_dbu}]
    if {$count < 1} {
        error "the south band under [$inst getName] holds no row outside its halo"
    }
    set stub_high [expr {[$box yMin] - $stub_gap}]
    set sites [expr {([$box xMax] - [$box xMin]) / $site_dbu}]
    for {set row 0} {$row < $count} {incr row} {
        set y [expr {$band_south + $row * $row_dbu}]
        odb::dbRow_create $block BAND_[$inst getName]_$row $row_site [$box xMin] $y \
            [expr {$row % 2 ? "R0" : "MX"}] HORIZONTAL $sites $site_dbu
        incr band_rows
    }
    set rails {}
    for {set rail 0} {$rail <= $count} {incr rail} {
        set y [expr {$band_south + $rail * $row_dbu}]
        set net_name [expr {$rail % 2 ? "VSS" : "VDD"}]
        odb::dbSBox_create [lindex [[$block findNet $net_name] getSWires] 0] $metal1 \
            [$box xMin] [expr {$y - $rail_half}] [$box xMax] [expr {$y + $rail_half}] FOLLOWPIN
        lappend rails [list $net_name $y]
    }

    # VDD strip
    odb::dbSBox_create $vdd_swire $top_metal1 [$box xMin] $strip_low [$box xMax] $strip_high STRIPE
    lappend strips [list [$box xMin] [$box xMax]]

    set joined [dict create VSS 0 VDD 0]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
        set net_name [$net getName]
        set swire [lindex [$net getSWires] 0]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {$layer ne $top_metal1} continue
            set middle [expr {([$rect xMin] + [$rect xMax]) / 2}]
            set stub_low [expr {$net_name eq "VDD" ? $strip_low : $vss_low}]
            odb::dbSBox_create $swire $top_metal1 [expr {$middle - $half_strap}] $stub_low \
                [expr {$middle + $half_strap}] $stub_high STRIPE
            foreach rail $rails {
                lassign $rail rail_net y
                if {$rail_net ne $net_name} continue
                place_stack $net_name [dict get $stacks $net_name] $middle $y
                incr band_stacks
            }
            if {$net_name eq "VDD"} {
                dict incr joined VDD
                continue
            }
            # the VSS strap's pieces that span the stub, with the array in
            # the middle of their overlap
            foreach shape $vss_shapes {
                lassign $shape sx0 sy0 sx1 sy1
                if {$sx0 > $middle - $half_strap || $sx1 < $middle + $half_strap} continue
                set low  [expr {max($stub_low, $sy0)}]
                set high [expr {min($stub_high, $sy1)}]
                set y [expr {($low + $high) / 2}]
                if {$y + $strap_via_m1_low < $stub_low || $y + $strap_via_m1_high > $stub_high} continue
                if {$y + $strap_via_m2_low < $sy0 || $y + $strap_via_m2_high > $sy1} continue
                odb::dbSBox_create $swire $strap_via $middle $y STRIPE
                dict incr joined VSS
                incr strap_vias
            }
        }
    }
    dict for {net_name count} $joined {
        if {$count == 0} {
            error "the south band under [$inst getName] has no $net_name stub joined"
        }
    }
}
# Standing over the band, the partitions no longer reach the lowest VSS
# strap, which fed their VSS pins from the south taps: the top's static drop
# on VSS rose from 0.69% to 0.95% at u_chan0's centre, against 0.8%. Over
# each partition that strap's pieces are widened northward until they lap
# its VSS pins by 6.5 um, and each VSS pin takes a TopVia2 array there.
set lap [ord::microns_to_dbu 6.5]
set wide_spacing [ord::microns_to_dbu 5.0]
set pin_vias 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rxchan"} continue
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "VSS"} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {$layer ne $top_metal1} continue
            lappend pins [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [$rect yMin]]
        }
    }
    if {[llength $pins] == 0} {
        error "[$inst getName] has no VSS pin on TopMetal1"
    }
    set pin_low [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
    set lap_high [expr {$pin_low + $lap}]
    foreach shape $vdd_shapes {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sx1 <= [$box xMin] || $sx0 >= [$box xMax] || $sy1 <= $pin_low} continue
        if {$sy0 < $lap_high + $wide_spacing && $sy0 > $pin_low} {
            error "the VSS strap widened under [$inst getName] comes within 5 um of a VDD strap"
        }
    }
    set pieces {}
    foreach shape $vss_shapes {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sy1 >= $pin_low || $sy1 < [$box yMin] - $lap} continue
        set west [expr {max($sx0, [$box xMin])}]
        set east [expr {min($sx1, [$box xMax])}]
        if {$east <= $west} continue
        odb::dbSBox_create [lindex [[$block findNet VSS] getSWires] 0] $top_metal2 $west $sy0 $east $lap_high STRIPE
        lappend pieces [list $west $east]
    }
    if {[llength $pieces] == 0} {
        error "no VSS strap passes under [$inst getName]"
    }
    set y [expr {$pin_low + $lap / 2}]
    foreach pin $pins {
        set middle [lindex $pin 0]
        foreach piece $pieces {
            lassign $piece west east
            if {$middle - $half_strap < $west || $middle + $half_strap > $east} continue
            odb::dbSBox_create [lindex [[$block findNet VSS] getSWires] 0] $strap_via $middle $y STRIPE
            incr pin_vias
        }
    }
}
puts "grid: the lowest VSS strap widened over the partitions' VSS pins, $pin_vias TopVia2 arrays onto them"

# The strips of a pair abut and are one shape. Each VDD tap that crosses a
# pair's strip gets a TopVia2 array onto it.
set pairs {}
foreach strip [lsort -integer -index 0 $strips] {
    lassign $strip west east
    if {[llength $pairs] && [lindex $pairs end 1] == $west} {
        lset pairs end 1 $east
    } else {
        lappend pairs [list $west $east]
    }
}
foreach pair $pairs {
    lassign $pair west east
    set found 0
    foreach shape $vdd_shapes {
        lassign $shape sx0 sy0 sx1 sy1
        set middle [expr {($sx0 + $sx1) / 2}]
        set y [expr {($strip_low + $strip_high) / 2}]
        if {$middle + $tap_via_west < max($west, $sx0) || $middle + $tap_via_east > min($east, $sx1)} continue
        if {$y + $tap_via_m2_low < $sy0 || $y + $tap_via_m2_high > $sy1} continue
        if {$y + $tap_via_m1_low < $strip_low || $y + $tap_via_m1_high > $strip_high} continue
        odb::dbSBox_create $vdd_swire $tap_via $middle $y STRIPE
        incr tap_vias
        incr found
    }
    if {$found == 0} {
        error [format "no VDD tap meets the south band's strip from %.2f to %.2f um" \
            [ord::dbu_to_microns $west] [ord::dbu_to_microns $east]]
    }
}
if {$tap_vias < 2} {
    error "the south band's VDD strips meet $tap_vias VDD taps, not one a pair of partitions"
}
puts "grid: $band_rows south band rows under the partitions, $band_stacks rail stacks, $strap_vias VSS strap arrays, $tap_vias VDD tap arrays"
