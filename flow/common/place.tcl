# =============================================================================
# place.tcl : repair, detailed placement and placed timing
# =============================================================================

set stage_name 3_2_place
set stage_input $::env(BUILD_DIR)/3_1_place_gp.odb
source flow/common/load.tcl
source flow/common/checks.tcl

check_constraints_matched $sdc_messages

# Every switching port gets a buffer of its own, so the partition's pins see
# one known load and drive.
buffer_ports
if {[file exists flow/$level/port_buffers.tcl]} {
    source flow/$level/port_buffers.tcl
}

if {[info exists ::env(TIE_FANOUT)]} {
    source flow/common/ties.tcl
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Repair buffers join no group, so a buffer that drives only cells of one
# fenced region stood outside it and reached in across the region's whole
# width. The top's reset recovery into the fenced collars failed that way.
# Such buffers join the group of their loads, up the tree until none is
# left, and legalization then moves them inside.
proc load_groups {inst} {
    set groups {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            lappend groups none
        }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set group [[$load getInst] getGroup]
            lappend groups [expr {$group eq "NULL" ? "none" : [$group getName]}]
        }
    }
    lsort -unique $groups
}

proc join_fenced_loads {} {
    set block  [ord::get_db_block]
    set joined 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL"} continue
            if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]] &&
                ![string match {sg13g2_inv_*} [[$inst getMaster] getName]]} continue
            set groups [load_groups $inst]
            if {[llength $groups] == 1 && $groups ne "none"} {
                [$block findGroup $groups] addInst $inst
                incr joined
                set changed 1
            }
        }
    }
    puts "buffers joined to fenced groups: $joined"
}

estimate_parasitics -placement
repair_design
join_fenced_loads
detailed_placement

estimate_parasitics -placement
repair_timing -setup
join_fenced_loads
detailed_placement
improve_placement
check_placement -verbose

# Fences place a level's own cells. Clock tree and hold buffers that were
# kept out of a fenced band stood in the streets beside it, and a top with
# its fences kept overflowed 13,394 tracks after the tree against 5,233
# with them released here.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

check_timing_setup
check_supplies

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 > $reports/3_2_place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $reports/3_2_place_ends.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/3_2_place_hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/common/save.tcl
