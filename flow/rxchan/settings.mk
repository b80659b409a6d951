# =============================================================================
# settings.mk : rxchan flow settings by stage
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The aspect (core width to height) is the one that the top's arrangement
# needs, where two pairs of partitions and the bank column between them span
# the die. With the bus carried by the partitions the streets need less
# width, and 100:200 (543.84 x 1,081.08 um) gives band A 60.48 um of height,
# where the top's global route overflowed least.
UTILIZATION   ?= 0.58
ASPECT        ?= 100:200
CORE_MARGIN   ?= 3.78
SIGNAL_LAYERS ?= Metal2-Metal4

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

SCAN_CHAINS      ?= clk:0-3
SCAN_CHAIN_LIMIT ?= 1000

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

PLACE_DENSITY ?= 0.66

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Cluster size and diameter in sinks and um, skew and hold margin in ns
CTS_CLUSTER_SIZE     ?= 8
CTS_CLUSTER_DIAMETER ?= 60
CTS_MAX_SKEW         ?= 0.10
CLOCK_SPACING        ?= *2
HOLD_MARGIN          ?= 0.05

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Share of each layer's tracks held back from global routing
LAYER_ADJUSTMENTS ?= Metal2:0.60 Metal3:0.15 Metal4:0.15
ANTENNA_MARGIN    ?= 30

# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------

PIN_SIDES          ?= south:adc_*,txp_out* north:res_*,cfg_*,sts_*,scan_*,txp_in*,clk,rst_n,test_mode
UTILIZATION_GROWTH ?= 0.06
