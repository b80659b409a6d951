# =============================================================================
# regions.tcl : synthesis buffers removed, lower bands fenced for collars
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Synthesis buffers
# -----------------------------------------------------------------------------

# Synthesis splits every broadcast lane and control net into buffer trees
# without knowing where the collars stand, so one buffer drove a lower
# centre collar and three collars of the west column at once. Placement
# repair builds the trees again from the placed loads. The band sizes of
# macros.tcl count the collars with their synthesis buffers. A buffer at a
# port stays, because removing the one between a tie cell and a scan output
# joined that output to the constant net of many flops, which the chain
# stitched later would then have driven.
set synthesis_buffers {}
foreach inst [$block getInsts] {
    if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set at_port 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
            set at_port 1
        }
    }
    if {!$at_port} {
        lappend synthesis_buffers [$inst getName]
    }
}
if {[llength $synthesis_buffers] == 0} {
    error "no synthesis buffer to remove"
}
remove_buffers {*}$synthesis_buffers

# -----------------------------------------------------------------------------
# Lower centre bands
# -----------------------------------------------------------------------------

# The lower centre bands are reached only through the streets. Result queue,
# bus and crossbar cells that the placer put there sent their wires up the
# streets, so each band takes only the collars of its two banks. The fences
# hold during placement only (flow/common/place.tcl).

set banks {}
foreach inst [$block getInsts] {
    if {[regexp {^gen_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index] && [[$inst getMaster] isBlock]} {
        dict set banks $index $inst
    }
}

set members 0
foreach {lower upper} {0 1 2 3 4 5} {
    set south [[dict get $banks $lower] getBBox]
    set north [[dict get $banks $upper] getBBox]
    set region [odb::dbRegion_create $block lower_band_$lower]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$south xMin] [$south yMax] [$south xMax] [$north yMin]
    set group [odb::dbGroup_create $region lower_band_$lower]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {[string match "gen_bank\\\[$lower\\\].u_collar/*" $name] ||
            [string match "gen_bank\\\[$upper\\\].u_collar/*" $name]} {
            $group addInst $inst
            incr members
        }
    }
}
puts "regions: $members collar cells fenced into the lower centre bands"
