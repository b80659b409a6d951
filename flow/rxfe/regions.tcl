# =============================================================================
# regions.tcl : synthesis buffers removed, channels fenced for collars
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Synthesis buffers
# -----------------------------------------------------------------------------

# Synthesis splits every broadcast lane and control net into buffer trees
# without knowing where the collars stand, so one buffer drove a lower
# centre collar and three collars of the west column at once. Placement
# repair builds the trees again from the placed loads. The band sizes of
# macros.tcl count the collars with their synthesis buffers. A buffer at a
# port stays, because removing the one between a tie cell and a scan output
# joined that output to the constant net of many flops, which the chain
# stitched later would then have driven.
set synthesis_buffers {}
foreach inst [$block getInsts] {
    if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set at_port 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
            set at_port 1
        }
    }
    if {!$at_port} {
        lappend synthesis_buffers [$inst getName]
    }
}
if {[llength $synthesis_buffers] == 0} {
    error "no synthesis buffer to remove"
}
remove_buffers {*}$synthesis_buffers

# -----------------------------------------------------------------------------
# Channels and foot bands
# -----------------------------------------------------------------------------

# The channels between the turned banks and the foot bands are reached only
# from the head and the foot of the gap. Result queue, bus and crossbar
# cells that the placer put into such bands sent their wires along them, so
# each takes only the collars of the banks that face it. The fences hold
# during placement only (flow/common/place.tcl).

set banks {}
foreach inst [$block getInsts] {
    if {[regexp {^gen_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index] && [[$inst getMaster] isBlock]} {
        dict set banks $index $inst
    }
}

proc fence_collars {name box members} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [string map {\\ {}} [$inst getName]]
        foreach bank $members {
            if {[string match "gen_bank\\\[$bank\\\].u_collar/*" $cell]} {
                $group addInst $inst
                incr count
            }
        }
    }
    if {$count == 0} {
        error "no collar cells of banks $members for $name"
    }
    return $count
}

# Each bank turned R90 faces the nearest bank turned R270 to its east.
set members 0
set turned_bottom ""
dict for {west_index west_bank} $banks {
    if {[$west_bank getOrient] ne "R90"} continue
    set west_box [$west_bank getBBox]
    set turned_bottom [$west_box yMin]
    set east_index ""
    dict for {index bank} $banks {
        if {[$bank getOrient] ne "R270" || [[$bank getBBox] xMin] < [$west_box xMax]} continue
        if {$east_index eq "" || [[$bank getBBox] xMin] < [[[dict get $banks $east_index] getBBox] xMin]} {
            set east_index $index
        }
    }
    if {$east_index eq ""} {
        error "bank $west_index faces no turned bank"
    }
    set east_box [[dict get $banks $east_index] getBBox]
    incr members [fence_collars channel_$west_index \
        [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]] [list $west_index $east_index]]
}
if {$turned_bottom eq ""} {
    error "no bank turned R90"
}

# The foot band lies between the upper foot bank, whose pins face up, and
# the turned banks, and the edge band between the core's south edge and the
# lower foot bank, whose pins face down.
set foot_index ""
set edge_index ""
dict for {index bank} $banks {
    if {[[$bank getBBox] yMax] >= $turned_bottom} continue
    switch [$bank getOrient] {
        MX { set foot_index $index }
        R0 { set edge_index $index }
    }
}
if {$foot_index eq "" || $edge_index eq ""} {
    error "the foot of the gap needs a bank facing up and one facing down"
}
set foot_box [[dict get $banks $foot_index] getBBox]
incr members [fence_collars foot_band \
    [list [$foot_box xMin] [$foot_box yMax] [$foot_box xMax] $turned_bottom] [list $foot_index]]
set edge_box [[dict get $banks $edge_index] getBBox]
incr members [fence_collars edge_band \
    [list [$edge_box xMin] [[$block getCoreArea] yMin] [$edge_box xMax] [$edge_box yMin]] [list $edge_index]]
puts "regions: $members collar cells fenced into the channels and the foot and edge bands"

# -----------------------------------------------------------------------------
# Lane selects of the north banks
# -----------------------------------------------------------------------------

# The lane of a north bank is chosen before it enters the bank's band, and
# one lane goes on to the collar. Left free, the placer drew the selects
# into band C, so that all four lanes climbed over the centre column's
# north banks, and held at the ends of the centre band their lanes and
# outputs crossed it over the banks above and below. Each select therefore
# stands in the corridor on the way to its collar, at the height of the
# collar's band, where the corridor takes the four lanes up.
set partition_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rxchan"} {
        set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
    }
}
set north_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "rxchan"} continue
    set box [$inst getBBox]
    if {[$box yMin] < $partition_top} continue
    dict lappend north_boxes [$box xMin] [list [$box yMin] [$box yMax] [$box xMax]]
}
lassign [lsort -integer [dict keys $north_boxes]] west_column center_column east_column
set column_width [expr {[lindex [dict get $north_boxes $west_column] 0 2] - $west_column}]
set levels [lsort -integer -index 0 [dict get $north_boxes $west_column]]
set halo [ord::microns_to_dbu $::env(BANK_HALO)]
set band_a_middle [expr {($partition_top + [lindex $levels 0 0]) / 2}]
set band_c_middle [expr {([lindex $levels 1 1] + [lindex $levels 2 0]) / 2}]
set corridors [dict create \
    west [list [expr {$west_column + $column_width + $halo}] [expr {$center_column - $halo}]] \
    east [list [expr {$center_column + $column_width + $halo}] [expr {$east_column - $halo}]]]

set selects 0
foreach {side band middle members} [list \
        west C $band_c_middle {8 10 11} west A $band_a_middle {12} \
        east C $band_c_middle {9 14 15} east A $band_a_middle {13}] {
    set cells {}
    set area 0.0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach bank $members {
            if {[string match "gen_bank\\\[$bank\\\].*u_lane_select/*" $name]} {
                lappend cells $inst
                set master [$inst getMaster]
                set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
            }
        }
    }
    if {[llength $cells] == 0} {
        error "no lane select cells of banks $members"
    }
    lassign [dict get $corridors $side] west east
    set row [ord::microns_to_dbu 3.78]
    set height [expr {max(6 * $row, int($area / 0.4 / ($east - $west)))}]
    set region [odb::dbRegion_create $block lane_select_${side}_$band]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $west [expr {$middle - $height / 2}] $east [expr {$middle + $height / 2}]
    set group [odb::dbGroup_create $region lane_select_${side}_$band]
    foreach inst $cells {
        $group addInst $inst
        incr selects
    }
    puts [format "regions: lane selects of banks %s in %.2f um of the %s corridor at band %s" \
        $members [ord::dbu_to_microns $height] $side $band]
}
puts "regions: $selects lane select cells fenced"

# -----------------------------------------------------------------------------
# Read OR of the drain
# -----------------------------------------------------------------------------

# The drain ORs the six chain feet (banks 7, 8, 10, 12, 13 and 14), and
# synthesis flattens that OR into unnamed cells. Left free, the placer put
# its first stage into band C at the east end of the centre column, where
# three of the feet stand. The returns of bank 14 and of the feet below then
# came into band C and the OR's outputs went back out to the drain, about
# 180 of the 280 wires across that end of the band. The OR therefore stands
# at the east end of the head of the gap, beside the drain, and each foot's
# return comes down a corridor or along the head to it. The cells are those
# on a path from a collar to the drain that no drain register also feeds.
proc unnamed_logic {inst} {
    expr {[regexp {^_[0-9]+_$} [$inst getName]] && ![[$inst getMaster] isSequential]
          && ![[$inst getMaster] isBlock]}
}

proc fed_by_drain {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach source [[$iterm getNet] getITerms] {
            if {[$source isOutputSignal] && [string match {u_drain*} [[$source getInst] getName]]} {
                return 1
            }
        }
    }
    return 0
}

proc load_cells {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads [$load getInst]
            }
        }
    }
    return $loads
}

set frontier {}
foreach inst [$block getInsts] {
    if {[string match {gen_bank*u_collar/*} [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend frontier $inst
    }
}
set reached [dict create]
while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
        foreach load [load_cells $inst] {
            set name [$load getName]
            if {[dict exists $reached $name] || ![unnamed_logic $load] || [fed_by_drain $load]} continue
            dict set reached $name $load
            lappend next $load
        }
    }
    set frontier $next
}

# Keep the cells from which the drain is reached
set read_or [dict create]
set changed 1
while {$changed} {
    set changed 0
    dict for {name inst} $reached {
        if {[dict exists $read_or $name]} continue
        foreach load [load_cells $inst] {
            if {[string match {u_drain*} [$load getName]] || [dict exists $read_or [$load getName]]
                    || ([unnamed_logic $load] && [fed_by_drain $load])} {
                dict set read_or $name $inst
                set changed 1
                break
            }
        }
    }
}
if {[dict size $read_or] < 64} {
    error "found [dict size $read_or] cells of the drain's read OR, fewer than its 64 bits"
}

set area 0.0
dict for {name inst} $read_or {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}

# The head of the gap runs from the turned banks up to bank 8, over the
# centre column's width.
set center_box [[dict get $banks 8] getBBox]
set head_bottom 0
dict for {index bank} $banks {
    if {[$bank getOrient] in {R90 R270}} {
        set head_bottom [expr {max($head_bottom, [[$bank getBBox] yMax])}]
    }
}
set head_bottom [expr {$head_bottom + $halo}]
set head_top    [expr {[$center_box yMin] - $halo}]
set width [expr {int($area / 0.4 / ($head_top - $head_bottom))}]
set region [odb::dbRegion_create $block drain_read_or]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {[$center_box xMax] - $width}] $head_bottom [$center_box xMax] $head_top
set group [odb::dbGroup_create $region drain_read_or]
dict for {name inst} $read_or {
    $group addInst $inst
}
puts [format "regions: %d cells of the drain's read OR in %.2f um at the east end of the head of the gap" \
    [dict size $read_or] [ord::dbu_to_microns $width]]

# -----------------------------------------------------------------------------
# ADC inputs and bus outputs
# -----------------------------------------------------------------------------

# Each ADC port feeds one partition pin, and each bus output is driven by
# one, straight above it across the south band. The band's lower rows hold
# their port buffers; its top row lies in the partition halo. The global
# placer keeps its cells out of the band under the partitions (a soft
# blockage), and legalization then puts each port buffer in the rows right
# between its port and its partition pin. The grid script gives the band
# its rows and their supply.
set band_south [[$block getCoreArea] yMin]
set band_north [expr {$band_south + [ord::microns_to_dbu $::env(SOUTH_BAND)]}]
if {$band_north <= $band_south} {
    error "the south band holds no row for the ADC and bus output port buffers"
}
set band_blockages 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rxchan"} continue
    set box [$inst getBBox]
    if {[$box yMin] < $band_north} {
        error "[$inst getName] stands in the south band"
    }
    set blockage [odb::dbBlockage_create $block [$box xMin] $band_south [$box xMax] $band_north]
    $blockage setSoft
    incr band_blockages
}
if {$band_blockages != 4} {
    error "found $band_blockages partitions over the south band, not 4"
}
puts [format "regions: south band of %.2f um under the 4 partitions kept for port buffers" \
    $::env(SOUTH_BAND)]
