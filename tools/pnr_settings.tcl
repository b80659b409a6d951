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
