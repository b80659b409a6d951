# =============================================================================
# macros.tcl : partitions in two pairs, six banks turned between
# =============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_west  [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_east  [ord::dbu_to_microns [$core xMax]]
set core_north [ord::dbu_to_microns [$core yMax]]

set site_width 0.48
set row_height 3.78

# Row boundaries and site edges, counted from the core's corner
proc snap_down {value step origin} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc snap_up {value step origin} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

proc place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Instances by name
# -----------------------------------------------------------------------------

set partitions {}
set banks      {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_chan([0-3])$} $name -> index]} {
        dict set partitions $index $inst
    } elseif {[regexp {gen_bank\\?\[([0-9]+)\\?\]} $name -> index] && [[$inst getMaster] isBlock]} {
        dict set banks $index $inst
    }
}
if {[dict size $partitions] != 4 || [dict size $banks] != 16} {
    error "found [dict size $partitions] partitions and [dict size $banks] banks by name"
}

set partition_master [[dict get $partitions 0] getMaster]
set partition_width  [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set bank_master [[dict get $banks 0] getMaster]
set bank_width  [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# -----------------------------------------------------------------------------
# Partition row
# -----------------------------------------------------------------------------

# The west pair fills the die from its west edge and the east pair from its
# east edge. The partitions of a pair abut, so the pass-through bus goes down
# the streets, which a channel of at most 30 um could not hold beside its
# supply straps.
set channel   $::env(PARTITION_CHANNEL)
set row_y     [expr {$core_south + $::env(SOUTH_BAND)}]
set pair_width [expr {2 * $partition_width + $channel}]
set partition_x [dict create \
    0 $core_west \
    1 [expr {$core_west + $partition_width + $channel}] \
    2 [expr {$core_east - $pair_width}] \
    3 [expr {$core_east - $partition_width}]]
# The partition's bus pins lie near its east edge. The west copy of each
# pair is mirrored, so its bus comes down the edge gap (u_chan0) or the
# east corridor (u_chan2) and its partner's down the west corridor or the
# east edge gap.
set partition_orient [dict create 0 MY 1 R0 2 MY 3 R0]
dict for {index inst} $partitions {
    place_fixed $inst [dict get $partition_x $index] $row_y [dict get $partition_orient $index]
}
set partition_top [expr {$row_y + $partition_height}]

# -----------------------------------------------------------------------------
# Gap between the pairs
# -----------------------------------------------------------------------------

set gap_west [expr {$core_west + $pair_width}]
set gap_east [dict get $partition_x 2]

# A band of two facing collars holds both at the top's utilization, inside
# the halos of the banks on either side, and a band of one collar holds one.
# The collar area is the mean of the 16 collars, with every flop counted as
# its scan twin.
set collar_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match {gen_bank*u_collar/*} [$inst getName]]} continue
    if {[dict exists $scan_twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    }
    set collar_area [expr {$collar_area + [ord::dbu_to_microns [$master getWidth]] *
                                          [ord::dbu_to_microns [$master getHeight]] / 16.0}]
}
set collar_depth [expr {$collar_area / $::env(TOP_UTILIZATION) / $bank_width}]
set two_collars  [expr {2.0 * $collar_depth + 2 * $::env(BANK_HALO)}]
set one_collar   [expr {$collar_depth + 2 * $::env(BANK_HALO)}]
puts [format "macros: a collar holds %.0f um2 of cells, %.2f um of a bank edge at %.0f%%" \
    $collar_area $collar_depth [expr {100.0 * $::env(TOP_UTILIZATION)}]]

# -----------------------------------------------------------------------------
# Foot of the gap
# -----------------------------------------------------------------------------

# Two banks stand back to back midway between the pairs. The lower one
# faces down into the edge band on the core's south edge, and the upper one
# faces up into the foot band, which every channel opens onto. The foot
# streets beside them lead clk and rst_n in from the south edge.
set center_x      [snap_down [expr {($gap_west + $gap_east - $bank_width) / 2.0}] $site_width $core_west]
set west_street   [expr {$center_x - $gap_west}]
set east_street   [expr {$gap_east - $center_x - $bank_width}]
if {min($west_street, $east_street) < $::env(STREET_MIN)} {
    error [format "foot streets of %.2f and %.2f um are below their track budget of %s um" \
        $west_street $east_street $::env(STREET_MIN)]
}
set edge_y     [snap_up [expr {$core_south + $one_collar}] $row_height $core_south]
set foot_y     [expr {$edge_y + $bank_height + $::env(BANK_GAP)}]
set foot_top   [expr {$foot_y + $bank_height}]
set turned_y   [snap_up [expr {$foot_top + $one_collar}] $row_height $core_south]
set turned_top [expr {$turned_y + $bank_width}]
set foot_levels [list [list $edge_y R0] [list $foot_y MX]]

# -----------------------------------------------------------------------------
# Turned pairs
# -----------------------------------------------------------------------------

# Six banks stand turned in the gap, in three pairs whose pins face each
# other across a channel. The banks keep BANK_GAP from the partitions and
# from each other back to back, and the channels take the rest of the gap.
# In each pair the west bank is turned R90 (pins east) and the east bank
# R270 (pins west). The channels run up to the head of the gap, where the
# queue heads, arbiters, crossbar and drain sit. Row 1 leaves its centre
# slot empty, so the head reaches up to row 2 and meets band A and the
# corridors along both of its sides.
set bank_channel [expr {($gap_east - $gap_west - 6 * $bank_height - 4 * $::env(BANK_GAP)) / 3.0}]
if {$bank_channel < $two_collars} {
    error [format "channels of %.2f um cannot hold two collars in %.2f um" $bank_channel $two_collars]
}
set turned_slots {}
set x [expr {$gap_west + $::env(BANK_GAP)}]
for {set pair 0} {$pair < 3} {incr pair} {
    lappend turned_slots [list $x R90] [list [expr {$x + $bank_height + $bank_channel}] R270]
    set x [expr {$x + 2 * $bank_height + $bank_channel + $::env(BANK_GAP)}]
}

# -----------------------------------------------------------------------------
# Bank rows over the pairs
# -----------------------------------------------------------------------------

# Row 1 faces band A over the partitions, rows 2 and 3 face band C between
# them, and row 3 closes the columns at the north edge.
set row3_y [snap_down [expr {$core_north - $bank_height}] $row_height $core_south]
set band_c_bottom [snap_down [expr {$row3_y - $::env(BAND_C)}] $row_height $core_south]
set row2_y [expr {$band_c_bottom - $bank_height}]
set row1_y [snap_down [expr {$row2_y - $bank_height - $::env(BANK_GAP)}] $row_height $core_south]
set north_levels [list [list $row1_y R0] [list $row2_y MX] [list $row3_y R0]]

set band_a [expr {$row1_y - $partition_top}]
if {$band_a < $::env(BAND_A_MIN)} {
    error [format "band A is %.2f um, below its minimum of %s um" $band_a $::env(BAND_A_MIN)]
}
set head [expr {$row2_y - $turned_top}]
if {$head < $::env(CENTER_BAND_MIN)} {
    error [format "the head of the gap is %.2f um, below its minimum of %s um" $head $::env(CENTER_BAND_MIN)]
}

# The partition outline comes from the partition's own flow. Report the
# outline of the same area that would leave band A and the channels equal
# margins over their minimums, as the aspect to give that flow.
set partition_area [expr {$partition_width * $partition_height}]
set narrow [expr {0.5 * $partition_width}]
set wide   [expr {1.5 * $partition_width}]
for {set step 0} {$step < 60} {incr step} {
    set width  [expr {($narrow + $wide) / 2.0}]
    set gap    [expr {$core_east - $core_west - 4 * $width - 2 * $channel}]
    set spare  [expr {($gap - 6 * $bank_height - 4 * $::env(BANK_GAP)) / 3.0 - $two_collars}]
    set band   [expr {$row1_y - $row_y - $partition_area / $width}]
    if {$spare > $band - $::env(BAND_A_MIN)} {
        set narrow $width
    } else {
        set wide $width
    }
}
puts [format "macros: a partition outline of %.2f x %.2f um would leave %.2f um over both minimums" \
    $width [expr {$partition_area / $width}] [expr {$band - $::env(BAND_A_MIN)}]]

# -----------------------------------------------------------------------------
# Bank slots
# -----------------------------------------------------------------------------

# Banks 0 and 1 stand at the foot and banks 2 to 7 in the channels, so
# that each MBIST pair from bank 2 on shares a channel. Banks 8 and 9 fill
# rows 2 and 3 over the head of the gap. The north columns stand 60 um
# inside the die's edges, with the corridors over the pairs between them
# and the centre column.
set inset [snap_down $::env(NORTH_INSET) $site_width 0.0]
set column_x [dict create \
    west   [expr {$core_west + $inset}] \
    center $center_x \
    east   [expr {$core_east - $bank_width - $inset}]]

set bank_slots {
     0 {foot 0}    1 {foot 1}    2 {turned 0}  3 {turned 1}
     4 {turned 2}  5 {turned 3}  6 {turned 4}  7 {turned 5}
     8 {center 1}  9 {center 2}
    10 {west 1}   11 {west 2}   12 {west 0}
    13 {east 0}   14 {east 1}   15 {east 2}
}

dict for {index slot} $bank_slots {
    lassign $slot column position
    switch $column {
        foot {
            set x $center_x
            lassign [lindex $foot_levels $position] y orient
        }
        turned {
            lassign [lindex $turned_slots $position] x orient
            set y $turned_y
        }
        default {
            set x [dict get $column_x $column]
            lassign [lindex $north_levels $position] y orient
        }
    }
    place_fixed [dict get $banks $index] $x $y $orient
}

puts [format "macros: partitions %.2f x %.2f um, foot streets %.2f and %.2f um, edge band %.2f um, foot band %.2f um, channels %.2f um, turned banks %.2f to %.2f um, head of the gap %.2f um, band A %.2f um, band C %.2f um" \
    $partition_width $partition_height $west_street $east_street [expr {$edge_y - $core_south}] \
    [expr {$turned_y - $foot_top}] $bank_channel $turned_y $turned_top $head $band_a \
    [expr {$row3_y - $band_c_bottom}]]

# -----------------------------------------------------------------------------
# Halos
# -----------------------------------------------------------------------------

cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# A bank's wells and buried n-layer reach its outline, and the kit wants up
# to 3.2 um of p-well between them and another net's (NBL.c, NBL.d, NW.b1).
# Cells keep BANK_HALO away from every bank.
dict for {index bank} $banks {
    set box [$bank getBBox]
    set halo [ord::microns_to_dbu $::env(BANK_HALO)]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# -----------------------------------------------------------------------------
# Foot street blockages
# -----------------------------------------------------------------------------

# The foot streets carry the wires into the foot and edge bands and the
# lower ends of the channels, which have no other way past the partitions
# and banks, so global placement keeps them free up to the turned banks. The blockages are
# soft, because the buffers of the reset, scan enable and lane trees into
# the fenced bands and the clock root at the pins can stand nowhere else.
proc block_placement {west south east north} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [ord::microns_to_dbu $west] [ord::microns_to_dbu $south] \
        [ord::microns_to_dbu $east] [ord::microns_to_dbu $north]]
    $blockage setSoft
}

block_placement $gap_west $core_south $center_x $turned_y
block_placement [expr {$center_x + $bank_width}] $core_south $gap_east $turned_y
