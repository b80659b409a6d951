# =============================================================================
# flat_timing.tcl : setup and hold across both levels
# =============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set results [open $env(FLAT_RESULTS) w]

# Nets that the parasitics leave out
with_output_to_variable annotation { report_parasitic_annotation }
foreach kind {unannotated "partially unannotated"} {
    if {![regexp "Found (\\d+) $kind drivers" $annotation -> count]} {
        error "the parasitic annotation report has no count of $kind drivers"
    }
    puts $results "[string map {{ } _} $kind]\t$count"
}

foreach side {max min} check {setup hold} {
    set slack [sta::worst_slack_cmd $side]
    puts $results "$check\t[format %.4f [expr {$slack * 1e9}]]"
}

# Paths that cross between the levels
if {[llength $copies]} {
    set boundary [get_pins [lmap copy $copies { string cat $copy /* }]]
    foreach side {max min} check {setup hold} {
        set worst ""
        foreach end [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        puts $results "boundary_$check\t$worst"
    }
}
close $results

report_checks -path_delay max -group_path_count 3 -digits 4 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -digits 4 -format full_clock_expanded
