# =============================================================================
# macro_clocks.tcl : bank clock pins hung higher in the clock tree
# =============================================================================

# A bank needs 0.36 ns of hold on its inputs at the fast corner, and the
# tree reached its clock pin after the collar registers that drive those
# inputs. Each bank's clock pin therefore gets a buffer of its own at the
# pin, fed from the tree HOLD_ADVANCE_LEVELS buffers above the net that
# feeds its collar's write clock gate, or higher where that net already
# drives the Liberty fanout limit. The bank is then clocked well before the
# collar's gated registers. Without the buffer the bank's clock pin hung on
# a tree net across the band, with a slew of 0.57 ns. The BIST clock pin
# joins the same buffer. The buffers that clocked only the bank are
# removed.
set block [ord::get_db_block]

proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Tree buffers left without a load, up the tree
proc remove_unloaded {net} {
    set removed 0
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [tree_driver $net]
        if {$driver eq "" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} break
        set upper [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $upper
    }
    return $removed
}

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        lappend banks $inst
    }
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set halo [ord::microns_to_dbu $::env(BANK_HALO)]
set moved 0
set removed 0
foreach inst $banks {
    set collar [string range [$inst getName] 0 [string first /u_sram [$inst getName]]-1]
    set gate [$block findInst $collar/u_write_gate.u_cell]
    if {$gate eq "NULL"} {
        error "no write clock gate in $collar"
    }
    set net [[$gate findITerm CLK] getNet]
    set depth 0
    while {$depth < $::env(HOLD_ADVANCE_LEVELS) || [llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
        set driver [tree_driver $net]
        if {$driver eq "" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
        incr depth
    }

    # buffer at the pin, in the band that the pin faces
    set clock_pin [$inst findITerm A_CLK]
    set old_net [$clock_pin getNet]
    set index [regsub {.*\[([0-9]+)\].*} $collar {\1}]
    set buffer [odb::dbInst_create $block $buffer_master bank_clock_buffer_$index]
    set bank_net [odb::dbNet_create $block bank_clock_$index]
    $bank_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $bank_net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $clock_pin disconnect
    $clock_pin connect $bank_net
    set pin_box  [$clock_pin getBBox]
    set bank_box [$inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] - [$bank_box yMin] < [$bank_box yMax] - [$pin_box yMax]} {
        set y [expr {[$bank_box yMin] - $halo - [$buffer_master getHeight]}]
    } else {
        set y [expr {[$bank_box yMax] + $halo}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved

    # The BIST port shares the bank's clock, and its address and data pins
    # need the same hold as the main port's.
    set bist_pin [$inst findITerm A_BIST_CLK]
    set bist_net_name [[$bist_pin getNet] getName]
    $bist_pin disconnect
    $bist_pin connect $bank_net

    incr removed [remove_unloaded $old_net]
    set old_bist_net [$block findNet $bist_net_name]
    if {$old_bist_net ne "NULL"} {
        incr removed [remove_unloaded $old_bist_net]
    }
}
puts "macro clocks: $moved bank clock pins with a buffer of their own, $removed tree buffers removed"
