# =============================================================================
# floorplan.tcl : outline, scan flops, pins and grid of one level
# =============================================================================

set stage_name 2_floorplan
source flow/common/load.tcl
source flow/common/checks.tcl

check_constraints_matched $sdc_messages

source flow/$level/floorplan.tcl
source flow/common/tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)

if {[file exists flow/$level/macros.tcl]} {
    source flow/$level/macros.tcl
}

source flow/common/scan_swap.tcl

# Fences are made after the scan swap, which rebuilds every flop.
if {[file exists flow/$level/regions.tcl]} {
    source flow/$level/regions.tcl
}
source flow/$level/pins.tcl
source flow/$level/pdn.tcl

check_macros
check_supplies 0

# The cut budget counts the netlist's wires between placement groups at
# every cut of the arrangement, and stops the floorplan where one exceeds
# its share of the tracks. A level may turn it off with CUT_BUDGET = 0.
set cut_budget [expr {![info exists ::env(CUT_BUDGET)] || $::env(CUT_BUDGET)}]
if {$cut_budget && [file exists flow/$level/cut_budget.py]} {
    file mkdir $reports
    write_def $build/2_floorplan_budget.def
    set open_cuts [expr {[info exists ::env(CUT_BUDGET_OPEN)] ? $::env(CUT_BUDGET_OPEN) : ""}]
    if {[catch {exec python3 flow/$level/cut_budget.py --def $build/2_floorplan_budget.def \
            --lef {*}$::env(MACRO_LEFS) --limit $::env(CUT_LIMIT) --open $open_cuts \
            --report $reports/cut_budget.rst} output]} {
        puts $output
        error "cut budget exceeded"
    }
    puts $output
}

report_design_area
source flow/common/save.tcl
