# =============================================================================
# clock_skew.tcl : clock latency of every register, both levels
# =============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

# Registers on port paths
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
}]
set outputs [all_outputs]
set at_ports [dict create]
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    dict set at_ports [get_full_name [get_property [get_property $end endpoint] instance]] 1
}
foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    if {![get_property $start is_port]} {
        dict set at_ports [get_full_name [get_property $start instance]] 1
    }
}

# Latency midway between early and late arrival, as for the port budgets
set results [open $env(FLAT_RESULTS) w]
foreach clock [all_clocks] {
    foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
        set register [get_full_name [get_property $pin instance]]
        set level [lindex [split $register /] 0]
        if {$level ni $copies} {
            set level top
        }
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            continue
        }
        set port [dict exists $at_ports $register]
        puts $results "[get_name $clock]\t[get_property $clock period]\t$level\t$register\t[expr {($early + $late) / 2}]\t$port"
    }
}
close $results
