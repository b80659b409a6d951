# =============================================================================
# pins.tcl : rxchan pins, ADC south and the rest north
# =============================================================================

proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_name $port}
}

# North pins run in a fixed order, west to east, so that all four copies
# present the same face to the top's band of queues and configuration.
set north_pins [concat \
    [port_names {cfg_valid cfg_addr* cfg_data*}] \
    [port_names {clk rst_n test_mode scan_en}] \
    [port_names {scan_in* scan_out*}] \
    [port_names {sts_*}] \
    [port_names {res_valid res_first res_tick res_slot* res_data*}]]
set south_pins [port_names {adc_data* adc_sync}]

set all_pins [port_names *]
set placed   [concat $north_pins $south_pins]
foreach pin $all_pins {
    if {$pin ni $placed} {
        error "port $pin has no edge"
    }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
    error "a port is named on two edges"
}

set_io_pin_constraint -region top:*    -group -order -pin_names $north_pins
set_io_pin_constraint -region bottom:* -group -order -pin_names $south_pins

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks
