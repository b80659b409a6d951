# =============================================================================
# partition_clocks.tcl : partition clock pins delayed to the top's registers
# =============================================================================

# The tree builder reached each partition's clk pin so early that the
# partition's registers, behind its own tree, ran 0.2 ns ahead of the top's
# registers after the tree and 0.4 ns after routing. Each pin therefore gets
# buffers in front of it until the partition's registers meet the mean of
# the top's registers at the slow corner, and run no more than
# PARTITION_CLOCK_LATE behind it, since the ADC inputs reach the partition
# with no buffer to repair their hold. With both corners loaded the late
# arrivals are the slow corner's. The partition's own latency is the middle
# of the clock tree paths of its slow view.
set block [ord::get_db_block]

# Partition's own latency: the clock tree paths of its slow view
proc view_latency {lib_file slew} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    if {![regexp {index_1\s*\("([^"]+)"\)} [lindex [regexp -inline {lu_table_template\s*\(template_4\)\s*\{[^\}]*\}} $text] 0] -> index]} {
        error "no slew index for the clock tree paths in $lib_file"
    }
    set index [split $index ,]
    set start [string first {pin("clk")} $text]
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $type" $text $start]
        if {$start < 0 || $at < 0 || ![regexp -start $at {cell_rise\(template_4\)\s*\{\s*values\("([^"]+)"\)} $text -> table]} {
            error "no $type table for clk in $lib_file"
        }
        set table [split $table ,]
        set position [expr {[llength $index] - 2}]
        for {set step 0} {$step < [llength $index] - 1} {incr step} {
            if {$slew <= [lindex $index [expr {$step + 1}]]} {
                set position $step
                break
            }
        }
        set low  [lindex $index $position]
        set high [lindex $index [expr {$position + 1}]]
        set share [expr {min(1.0, max(0.0, ($slew - $low) / ($high - $low)))}]
        lappend values [expr {[lindex $table $position] + $share * ([lindex $table [expr {$position + 1}]] - [lindex $table $position])}]
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# The buffer that drives a partition's clk pin, taken out again
proc remove_last_buffer {inst} {
    set net [[$inst findITerm clk] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    set upper [[$buffer findITerm A] getNet]
    [$inst findITerm clk] disconnect
    [$inst findITerm clk] connect $upper
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

proc slow_arrival {pin} {
    get_property $pin arrival_max_rise
}

# Mean of the top's own registers
proc top_register_mean {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock clk -clock_pins -edge_triggered] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
        if {[[$inst getMaster] isBlock]} continue
        if {[get_property $pin arrival_max_rise] eq ""} continue
        set total [expr {$total + [slow_arrival $pin]}]
        incr count
    }
    if {$count == 0} {
        error "no register of the top on clk"
    }
    return [expr {$total / $count}]
}

set view_lib [lindex $::env(BLOCK_LIBS) 0]
set delay_cell sg13g2_buf_4
set inserted 0
estimate_parasitics -placement
set target [top_register_mean]
foreach inst [$block getInsts] {
    if {![regexp {^u_chan[0-3]$} [$inst getName]]} continue
    set clock_pin [get_pins [$inst getName]/clk]
    set pin_box [[$inst findITerm clk] getBBox]
    set inst_box [$inst getBBox]
    if {[$pin_box yMax] < [$inst_box yMax]} {
        error "the clk pin of [$inst getName] is not on its north edge"
    }
    set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [expr {[ord::dbu_to_microns [$inst_box yMax]] + 2.0}]
    set chain 0
    while 1 {
        set latency [view_latency $view_lib [get_property $clock_pin slew_max_rise]]
        set early [expr {$target - [slow_arrival $clock_pin] - $latency}]
        if {$chain > 0 && $early < -$::env(PARTITION_CLOCK_LATE)} {
            remove_last_buffer $inst
            incr chain -1
            incr inserted -1
            estimate_parasitics -placement
            break
        }
        if {$early < $::env(PARTITION_CLOCK_LATE)} break
        if {$chain >= 12} {
            error "[$inst getName] still runs [format %.3f $early] ns early after $chain buffers"
        }
        set before [slow_arrival $clock_pin]
        insert_buffer -buffer_cell $delay_cell -load_pins $clock_pin -location [list $x $y] \
            -buffer_name [$inst getName]_clock_delay -net_name [$inst getName]_clock_delay
        [[$inst findITerm clk] getNet] setSigType CLOCK
        incr chain
        incr inserted
        estimate_parasitics -placement
        if {[slow_arrival $clock_pin] <= $before} {
            error "a buffer before [$inst getName]/clk added no delay"
        }
    }
    puts [format "partition clocks: %s/clk with %d buffers, registers %.3f ns against the top's %.3f ns" \
        [$inst getName] $chain [expr {[slow_arrival $clock_pin] + [view_latency $view_lib [get_property $clock_pin slew_max_rise]]}] $target]
}
puts "partition clocks: $inserted buffers in front of the partitions' clk pins"
