# =============================================================================
# scan_cells.tcl : scan twins of the flops and clock tracing
# =============================================================================

set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Walks the clock net back through buffers, inverters and clock gates to its
# port, counting inversions.
proc clock_root {iterm} {
    set inverted 0
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[[$iterm getInst] getName] has no clock"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set iterm [$cell findITerm A]
        } elseif {[string match sg13g2_*gcp_* $master]} {
            set iterm [$cell findITerm CLK]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]} {
            set iterm [$cell findITerm A]
        } else {
            error "clock of [[$iterm getInst] getName] passes $master [$cell getName]"
        }
    }
}
