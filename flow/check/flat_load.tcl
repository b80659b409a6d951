# =============================================================================
# flat_load.tcl : both levels read flat for one mode and corner
# =============================================================================

# Liberty of the corner
foreach library $env(FLAT_LIBS) {
    read_liberty $library
}

# Netlists, the top's first
foreach netlist $env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $env(FLAT_TOP)

# Parasitics of the top, then of every copy of the partition
read_spef $env(FLAT_SPEF)

set copies {}
if {$env(FLAT_BLOCK) ne ""} {
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq $env(FLAT_BLOCK)} {
            lappend copies [get_full_name $cell]
        }
    }
    if {![llength $copies]} {
        error "the top holds no instance of $env(FLAT_BLOCK)"
    }
    foreach copy $copies {
        read_spef -path $copy $env(FLAT_BLOCK_SPEF)
    }
}
puts "partition copies: [llength $copies] ($copies)"

# Constraints of the mode, with port budgets against the built tree
set clock_tree_built 1
foreach sdc $env(FLAT_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
