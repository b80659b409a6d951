# =============================================================================
# cts.tcl : clock tree, clock net rules and repair
# =============================================================================

set stage_name 4_cts
set stage_input $::env(BUILD_DIR)/3_2_place.odb
set corners {slow fast}
source flow/common/load.tcl
source flow/common/checks.tcl

check_constraints_matched $sdc_messages

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Liberty's fanout limit of 8 holds for clock nets too, so no leaf cluster
# may take more sinks than that. A skew bound is an option of the layout
# tool's own and comes with its settings.
if {![info exists tree_options]} {
    set tree_options {}
}
clock_tree_synthesis \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -apply_ndr none \
    {*}$tree_options

# The router narrows the port's wire to the default width where it enters
# the pin, so a root buffer left beside the pin put up to 10 um of clock
# wire at the default width. Each root buffer is moved under its port pin,
# inside the core, and legalized with the rest after repair.
set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_buf_} [[$root getMaster] getName]]} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width  [[$root getMaster] getWidth]
    set height [[$root getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, $pin_y - $height / 2))}]
    $root setLocation $x $y
    puts "clock root [$root getName] moved under port [$bterm getName]"
}

# A level may hang macro clock pins higher in the tree for their hold.
if {[file exists flow/$level/macro_clocks.tcl]} {
    source flow/$level/macro_clocks.tcl
}

# A level may delay the clock pins of its partitions to its own registers.
if {[file exists flow/$level/partition_clocks.tcl]} {
    source flow/$level/partition_clocks.tcl
}

# -----------------------------------------------------------------------------
# Clock net widths
# -----------------------------------------------------------------------------

# Every clock net above the leaf buffers is routed at twice the minimum width
# for the lifetime rating, and a level may double the spacing as well. A leaf
# net reaches a sink (a register, macro or block clock pin) and keeps the
# default rule. The nets above the leaves drive only buffers, inverters and
# clock gates of the tree.
create_ndr -name clock_double -width *2 -spacing $::env(CLOCK_SPACING)

proc drives_only_tree_cells {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_|gcp_} $master]} {
            return 0
        }
    }
    return 1
}

set ruled 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![drives_only_tree_cells $net]} continue
    assign_ndr -ndr clock_double -net [$net getName]
    incr ruled
}
puts "clock nets above the leaves on the double rule: $ruled"

# -----------------------------------------------------------------------------
# Constraints against the built tree
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which only
# exists now, so the constraints are read again.
set clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
check_constraints_matched [utl::teeStringEnd]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

check_timing_setup
check_supplies

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_cts -out_file $reports/4_cts.rpt
report_clock_skew -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/4_cts_hold.rpt
foreach corner $corners {
    puts "corner $corner"
    report_checks -path_delay min_max -corner $corner -format summary -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/common/save.tcl
