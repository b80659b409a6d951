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
# Top grid
# -----------------------------------------------------------------------------

# TopMetal1 runs north-south over the bands and banks and stops at the
# partitions, whose own TopMetal1 straps are their supply pins. TopMetal2
# runs east-west over everything.
define_pdn_grid -name top_grid -voltage_domains CORE

add_pdn_stripe -grid top_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width 10.0 -pitch 60.0 -offset 10.0
add_pdn_stripe -grid top_grid -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 8.0

# Channels and streets are narrower than the TopMetal1 pitch, so a gap may
# lack one supply and its rows would float. The partition grid cuts every
# strap that comes within its halo of a partition, as one that came 0.84 um
# from u_chan3 was dropped with every row of the east channel. Each gap then
# gets a strap of every supply that no remaining pattern strap gives it,
# clear of those that remain. The halo can be no wider than the rows' own.
set partition_halo $::env(MACRO_HALO)

proc pattern_straps {west east west_partition east_partition} {
    set straps {}
    foreach {net first} {VSS 10.0 VDD 40.0} {
        for {set center $first} {$center - 5.0 < $east} {set center [expr {$center + 60.0}]} {
            if {$center + 5.0 <= $west} continue
            if {$west_partition && $center - 5.0 < $west + $::partition_halo} continue
            if {$east_partition && $center + 5.0 > $east - $::partition_halo} continue
            lappend straps [list $net $center 5.0]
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

set partitions [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rxchan"} continue
    list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]
}]]
set center [lmap inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "rxchan"} continue
    if {[ord::dbu_to_microns [$box yMin]] > 10.0} continue
    list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
}]
fill_gap [lindex $partitions 0 1] [lindex $partitions 1 0] 1 1 $die_width
fill_gap [lindex $partitions 1 1] [lindex $center 0 0]     1 0 $die_width
fill_gap [lindex $center 0 1]     [lindex $partitions 2 0] 0 1 $die_width
fill_gap [lindex $partitions 2 1] [lindex $partitions 3 0] 1 1 $die_width

# Each rail joins a strap through a via stack two cuts wide. A stack as wide
# as the strap would close a strap's width of vertical tracks at every row.
add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------

# Metal5 straps cross every Metal4 supply pin of a bank. Three pairs a bank
# put a VDD strap over both the VDD! and the VDDARRAY! stretch in either
# orientation and leave most Metal5 tracks over the banks to signals.
define_pdn_grid -name bank_grid -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE

add_pdn_stripe -grid bank_grid -layer Metal5 -width 3.0 -pitch 39.2 -offset 6.0
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

define_pdn_grid -name partition_grid -macro -cells rxchan -voltage_domains CORE -halo $partition_halo
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}

pdngen -dont_add_pins

# -----------------------------------------------------------------------------
# Supply taps
# -----------------------------------------------------------------------------

# Each rail is fed at three points on its southmost TopMetal2 strap and
# three on its northmost, so the grid is judged from its real taps and not
# from every strap end.
set tap_length 30.0
set top_metal2 [[[ord::get_db] getTech] findLayer TopMetal2]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set south {}
    set north {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne $top_metal2 || [$wire isVia]} continue
            set length [ord::dbu_to_microns [expr {[$wire xMax] - [$wire xMin]}]]
            if {$length < $die_width / 2.0} continue
            set y_low  [$wire yMin]
            set y_high [$wire yMax]
            if {$south eq "" || $y_low < [lindex $south 0]} { set south [list $y_low $y_high] }
            if {$north eq "" || $y_low > [lindex $north 0]} { set north [list $y_low $y_high] }
        }
    }
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    foreach strap [list $south $north] {
        lassign $strap y_low y_high
        foreach fraction {0.1667 0.5 0.8333} {
            set middle [expr {$fraction * $die_width}]
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $top_metal2 \
                [ord::microns_to_dbu [expr {$middle - $tap_length / 2.0}]] $y_low \
                [ord::microns_to_dbu [expr {$middle + $tap_length / 2.0}]] $y_high
            $pin setPlacementStatus FIRM
        }
    }
}
