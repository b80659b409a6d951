# =============================================================================
# pins.tcl : rxfe pins by edge, placed against the macros
# =============================================================================

set block [ord::get_db_block]
set die_width  [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_name $port}
}

proc instance_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

proc edge_span {first last} {
    format "%.2f-%.2f" $first $last
}

lassign [instance_box u_chan0] - - chan0_east partition_top
lassign [instance_box u_chan1] chan1_west - chan1_east
lassign [instance_box u_chan2] chan2_west - chan2_east
lassign [instance_box u_chan3] chan3_west

# -----------------------------------------------------------------------------
# South edge
# -----------------------------------------------------------------------------

# ADC inputs sit under the adc_ pins of their own partition, so that each
# wire runs straight up through the south margin.
for {set index 0} {$index < 4} {incr index} {
    set pin_x {}
    foreach iterm [[[ord::get_db_block] findInst u_chan$index] getITerms] {
        if {![string match adc_* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        lappend pin_x [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
    }
    set first [expr {[tcl::mathfunc::min {*}$pin_x] - 20}]
    set last  [expr {[tcl::mathfunc::max {*}$pin_x] + 20}]
    set_io_pin_constraint -region bottom:[edge_span $first $last] \
        -group -order -pin_names [port_names "adc${index}_data* adc${index}_sync"]
}

# Each quarter of the bus leaves straight under the txp_out pins of its
# partition and enters straight over its txp_in pins, in the order of those
# pins, since the partition carries the bus's second stage.
proc bus_pins {direction} {
    set spans {}
    for {set index 0} {$index < 4} {incr index} {
        set order {}
        foreach iterm [[[ord::get_db_block] findInst u_chan$index] getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![regexp "^txp_${direction}\\\[(\[0-9\]+)\\\]\$" $name -> bit]} continue
            set box [$iterm getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            lappend order [list $x [format "txp_${direction}\[%d\]" [expr {32 * $index + $bit}]]]
        }
        if {[llength $order] != 32} {
            error "u_chan$index has [llength $order] txp_$direction pins"
        }
        set order [lsort -real -index 0 $order]
        set first [expr {[lindex $order 0 0] - 3}]
        set last  [expr {[lindex $order end 0] + 3}]
        lappend spans [list [edge_span $first $last] [lmap entry $order {lindex $entry 1}]]
    }
    return $spans
}

set txp_out_pins {}
foreach span [bus_pins out] {
    lassign $span range names
    set_io_pin_constraint -region bottom:$range -group -order -pin_names $names
    lappend txp_out_pins {*}$names
}

# Clock and reset enter at the south end of the west foot street.
set_io_pin_constraint -region bottom:[edge_span $chan1_east [expr {$chan1_east + 30}]] \
    -pin_names [port_names {clk rst_n}]

# -----------------------------------------------------------------------------
# North edge
# -----------------------------------------------------------------------------

# North bank columns by their west edge, each with its banks' spans in y
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "rxchan"} continue
    lassign [instance_box [$inst getName]] west south east north
    if {$south < $partition_top} continue
    dict lappend columns [format %.2f $west] [list $south $north]
}
set west_column [lindex [lsort -real [dict keys $columns]] 0]

set txp_in_pins {}
foreach span [bus_pins in] {
    lassign $span range names
    set_io_pin_constraint -region top:$range -group -order -pin_names $names
    lappend txp_in_pins {*}$names
}

# -----------------------------------------------------------------------------
# East and west edges
# -----------------------------------------------------------------------------

# Below the partition top both side edges are partition walls, and above
# it the north columns stand against them, so side pins face band A and
# band C only.
set levels [lsort -real -index 0 [dict get $columns $west_column]]
set band_a [edge_span [expr {$partition_top + 2}] [expr {[lindex $levels 0 0] - 2}]]
set band_c [edge_span [expr {[lindex $levels 1 1] + 2}] [expr {[lindex $levels 2 0] - 2}]]
set_io_pin_constraint -region right:$band_a -pin_names [port_names {out_*}]
set_io_pin_constraint -region right:$band_c -pin_names [port_names {dl_* tck trst_n tms tdi tdo}]
set_io_pin_constraint -region left:$band_a  -pin_names [port_names {test_mode scan_en scan_in*}]
set_io_pin_constraint -region left:$band_c  -pin_names [port_names {scan_out*}]

# -----------------------------------------------------------------------------
# Every port on exactly one edge
# -----------------------------------------------------------------------------

set placed [concat \
    [port_names {adc*}] $txp_out_pins [port_names {clk rst_n}] \
    $txp_in_pins \
    [port_names {out_* dl_* tck trst_n tms tdi tdo}] \
    [port_names {test_mode scan_en scan_in* scan_out*}]]
foreach pin [port_names *] {
    if {$pin ni $placed} {
        error "port $pin has no edge"
    }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
    error "a port is named on two edges"
}

place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks
