# =============================================================================
# port_buffers.tcl : port buffers of the ADC inputs and bus outputs
# =============================================================================

# Each ADC input feeds one partition pin, and each bus output is driven by
# one, straight above the port across the south band. Their port buffers
# stand in the band's rows between port and pin. Left to legalization and
# repair, the 32 bus output buffers of a partition, whose pins stand within
# 30 um, were sized up to eight times and spread over 150 um of the band.
# Each takes the two-times buffer here, packed in the band's rows in the
# order of its port, and it and its two nets are kept from repair.

set block      [ord::get_db_block]
set buffer     [[ord::get_db] findMaster sg13g2_buf_2]
set band_south [[$block getCoreArea] yMin]
set site_dbu   [ord::microns_to_dbu 0.48]

proc pin_x {iterm} {
    set box [$iterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

# Band rows by partition, south first, as the grid script made them
set band_rows [dict create]
foreach row [$block getRows] {
    if {![regexp {^BAND_(u_chan[0-3])_([0-9]+)$} [$row getName] -> partition index]} continue
    dict lappend band_rows $partition [list $index $row]
}
if {[dict size $band_rows] != 4} {
    error "found band rows under [dict size $band_rows] partitions, not 4"
}

# Port buffers as {partition x instance} where x lies between the port and
# the partition pin
set buffers {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match {adc*} $port] && ![string match {txp_out*} $port]} continue
    set port_net [$bterm getNet]
    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set found ""
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            set found $inst
        }
    }
    if {$found eq ""} {
        error "port $port has no port buffer"
    }
    set partition ""
    foreach iterm [$found getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq $port_net || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {[[$other getInst] getMaster] eq [[$block findInst u_chan0] getMaster]} {
                set partition [[$other getInst] getName]
                set pin $other
            }
        }
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
            error "the port buffer of $port shares its inner net"
        }
        $net setDoNotTouch 1
    }
    if {$partition eq ""} {
        error "the port buffer of $port meets no partition pin"
    }
    $port_net setDoNotTouch 1
    lappend buffers [list $partition [expr {($port_x + [pin_x $pin]) / 2}] $found]
}
if {[llength $buffers] != 180} {
    error "found [llength $buffers] ADC and bus output port buffers, not 180"
}

# In each partition's band the buffers take the rows in turn, in the order
# of their x, each as near its x as the one before allows; a row that runs
# past the partition's edge shifts back.
set placed 0
dict for {partition rows} $band_rows {
    set rows [lsort -integer -index 0 $rows]
    set box  [[$block findInst $partition] getBBox]
    set members [lsort -integer -index 1 [lsearch -all -inline -index 0 $buffers $partition]]
    set width [$buffer getWidth]
    for {set row_index 0} {$row_index < [llength $rows]} {incr row_index} {
        set row [lindex $rows $row_index 1]
        set xs {}
        set next [$box xMin]
        for {set k $row_index} {$k < [llength $members]} {incr k [llength $rows]} {
            set want [expr {[lindex $members $k 1] - $width / 2}]
            set x [expr {[$box xMin] + (($want - [$box xMin]) / $site_dbu) * $site_dbu}]
            set x [expr {max($x, $next)}]
            lappend xs $x
            set next [expr {$x + $width}]
        }
        if {[llength $xs] == 0} continue
        set overrun [expr {$next - [$box xMax]}]
        if {$overrun > 0} {
            set shift [expr {(($overrun + $site_dbu - 1) / $site_dbu) * $site_dbu}]
            set xs [lmap x $xs {expr {$x - $shift}}]
            if {[lindex $xs 0] < [$box xMin]} {
                error "the port buffers of $partition do not fit in its band row"
            }
        }
        set y [[$row getBBox] yMin]
        set k $row_index
        foreach x $xs {
            set inst [lindex $members $k 2]
            $inst swapMaster $buffer
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            incr placed
            incr k [llength $rows]
        }
    }
}
puts "port buffers: $placed ADC and bus output buffers fixed in the south band"
