# =============================================================================
# pnr_settings.tcl : laypnr settings sourced by every layout stage
# =============================================================================

# Repairs buffer no net against crosstalk, which no limit of the specification
# asks for. At the top these cures cut every long wire over the banks and
# partitions into repeaters, 8,400 of the 14,000 buffers that filled its rows.
set_signoff_parts -noise_cures 0
