# =============================================================================
# pnr_settings.tcl : laypnr settings sourced by every layout stage
# =============================================================================

# Repairs buffer no net against crosstalk, which no limit of the specification
# asks for. At the top these cures cut every long wire over the banks and
# partitions into repeaters, 8,400 of the 14,000 buffers that filled its rows.
set_signoff_parts -noise_cures 0

# The tree builder spends skew on setup timing unless it is bounded, and the
# port registers must stay near the mean clock arrival.
if {[info exists ::env(CTS_MAX_SKEW)]} {
    set tree_options [list -max_skew $::env(CTS_MAX_SKEW)]
}

# Repair on the routed top moves no cells and leaves the clock tree alone,
# so that only the nets of new and resized cells lose their wires. Its
# setup repair keeps to the steps that change a few cells at a time: its
# buffering step, kept where the sizing steps left the top 0.1 ns short,
# put 1,169 buffers into the crowded bands at once, and the rounds of the
# stage could not route them clean (599 violations left). Hold is
# repaired to the margin without the repair's own padding for coupling
# beyond it, which sign-off does not time: that padding put up to 1,928
# buffers into the crowded bands at each repair.
set eco_setup_options {-skip_cell_moves -few_cells}
set eco_hold_options  {-skip_cell_moves -hold_missed_only}
