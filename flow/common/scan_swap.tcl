# =============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# =============================================================================

source flow/common/scan_cells.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing, so scan flops would have no enable"
}

# The library has no swap between masters of unequal pins, so each flop is
# rebuilt under its own name with the same nets.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![dict exists $scan_twins $name]} {
        # Clock gates hold a latch of their own, and macros and hardened
        # blocks bring their own test, so these stay as they are.
        if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_*gcp_* $name]} {
            error "[$inst getName] is a $name, which has no scan twin"
        }
        continue
    }
    # A falling-edge flop (tdo) can join no rising-edge chain and stays plain.
    lassign [clock_root [$inst findITerm CLK]] root inverted
    if {$inverted} {
        puts "scan swap: [$inst getName] takes the falling edge of $root and stays off the chains"
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $name]] $inst_name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops"
