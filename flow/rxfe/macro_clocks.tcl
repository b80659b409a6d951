# =============================================================================
# macro_clocks.tcl : bank clock pins hung higher in the clock tree
# =============================================================================

# A bank needs 0.36 ns of hold on its inputs at the fast corner, and the
# tree reached its clock pin after the collar registers that drive those
# inputs. Each bank's clock pin therefore hangs HOLD_ADVANCE_LEVELS buffers
# above the net that feeds its collar's write clock gate, which reaches the
# bank well before the collar's gated registers. The buffers that clocked
# only the bank are removed.
set block [ord::get_db_block]

proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        lappend banks $inst
    }
}

set moved 0
set removed 0
foreach inst $banks {
    set collar [string range [$inst getName] 0 [string first /u_sram [$inst getName]]-1]
    set gate [$block findInst $collar/u_write_gate.u_cell]
    if {$gate eq "NULL"} {
        error "no write clock gate in $collar"
    }
    set net [[$gate findITerm CLK] getNet]
    for {set level 0} {$level < $::env(HOLD_ADVANCE_LEVELS)} {incr level} {
        set driver [tree_driver $net]
        if {$driver eq "" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    set clock_pin [$inst findITerm A_CLK]
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    incr moved

    # buffers left without a load
    while {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        set driver [tree_driver $old_net]
        if {$driver eq "" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} break
        set upper [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        incr removed
        set old_net $upper
    }
}
puts "macro clocks: $moved bank clock pins moved up, $removed tree buffers removed"
