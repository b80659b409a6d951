# =============================================================================
# load.tcl : libraries, design and constraints of one stage
# =============================================================================

set level   $::env(LEVEL)
set build   $::env(BUILD_DIR)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set reports $build/reports
file mkdir $reports

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach block $::env(BLOCK_LEFS) {
    read_lef $block
}

# Stages up to placement time at the slow corner. From the clock tree on a
# stage sets corners to {slow fast}, so that repair sees setup at the slow
# corner and hold at the fast one. Timing views are written one corner to a
# session, because a view written with several corners loaded takes the slow
# clock-to-output.
if {![info exists corners]} {
    set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}

foreach corner $corners {
    set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]

    read_liberty {*}$scope $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
    foreach macro $::env(MACROS) {
        read_liberty {*}$scope $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
    }

    # A block's views are named by corner, and the slow one stands for the
    # others where they are missing.
    foreach block $::env(BLOCK_LIBS) {
        set view [string map [list _slow.lib _$corner.lib] $block]
        read_liberty {*}$scope [expr {[file exists $view] ? $view : $block}]
    }
}

if {[info exists stage_input] && [file extension $stage_input] eq ".odb"} {
    read_db $stage_input
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}

# The messages of the constraints are kept, so that a name that matches
# nothing can stop the stage.
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_messages [utl::teeStringEnd]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The platform's figures give each via a tenth of the resistance that the
# technology LEF states (20 ohm a cut up to Via4), which sign-off extracts
# with. Extraction takes the LEF's figures, which tripled the resistance of
# the top's longest nets. Estimates keep the platform's: with the LEF's,
# placement and repair changed so that the top overflowed 412 to 746 tracks
# after the tree at placer seeds 1 to 3, against 188.
proc lef_cut_resistances {} {
    set file [open $::kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
    set text [read $file]
    close $file
    set resistances {}
    set cut_layer ""
    foreach line [split $text \n] {
        if {[regexp {^\s*LAYER\s+(Via\d|TopVia\d)\s*$} $line -> cut_layer]} continue
        if {$cut_layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            dict set resistances $cut_layer $ohms
            set cut_layer ""
        } elseif {[regexp {^\s*END\s} $line]} {
            set cut_layer ""
        }
    }
    if {[dict size $resistances] != 6} {
        error "found the resistance of [dict size $resistances] cut layers in the technology LEF, not 6"
    }
    return $resistances
}

proc extract_corner_parasitics {raw} {
    set platform {}
    dict for {layer ohms} [lef_cut_resistances] {
        set cut [[ord::get_db_tech] findLayer $layer]
        dict set platform $layer [$cut getResistance]
        $cut setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
        {*}$::extraction_options
    dict for {layer ohms} $platform {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    write_spef $raw
    read_corner_parasitics $raw
}

# Sign-off scales the extracted wire capacitance by corner, by 1.12 at the
# slow corner and 0.88 at the fast one. A stage reads its extraction the same
# way, one scaled copy a corner beside the raw file.
proc read_corner_parasitics {raw} {
    set file [open $raw]
    set text [read $file]
    close $file
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
        error "no *C_UNIT 1 PF line in $raw"
    }
    foreach corner $::corners {
        set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
        set scaled [file rootname $raw]_$corner.spef
        set file [open $scaled w]
        puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $file
        read_spef {*}[expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}] $scaled
    }
}

# Routing layers need tracks, which the floorplan step makes.
if {[info exists stage_input]} {
    set_routing_layers -signal $::env(SIGNAL_LAYERS)
}

# Settings of the layout tool's own are kept with the other tool files.
if {[info exists ::env(PNR_SETTINGS)]} {
    source $::env(PNR_SETTINGS)
}

# A level whose detailed route stops early keeps its shorts and opens. Its
# parasitics are then extracted despite them, and timing on them is an
# estimate.
set extraction_options {}
if {[info exists ::env(ROUTE_ITERATIONS)]} {
    set extraction_options -allow_connection_faults
}
