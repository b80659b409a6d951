# =============================================================================
# settings.mk : rxfe flow settings by stage
# =============================================================================

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------

BLOCK_LEFS ?= $(BUILD)/rxchan/abstract/rxchan.lef
BLOCK_LIBS ?= $(BUILD)/rxchan/abstract/rxchan_slow.lib

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

TOP_UTILIZATION   ?= 0.53
SIGNAL_LAYERS     ?= Metal2-Metal5

# Distances in um
SOUTH_BAND        ?= 0
PARTITION_CHANNEL ?= 26
WEST_STREET       ?= 34
EAST_STREET_MIN   ?= 69
BAND_C            ?= 30
BAND_A_MIN        ?= 36
LOWER_BAND        ?= 45
CENTER_BAND_MIN   ?= 68
MACRO_HALO        ?= 1

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

SCAN_CHAINS      ?= clk:16-21 dl_clk:22 tck:23
SCAN_CHAIN_LIMIT ?= 1000

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

PLACE_DENSITY ?= 0.64

# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------

PIN_SIDES          ?= south:adc*,txp_out*,clk,rst_n north:txp_in* east:out_*,dl_*,tck,trst_n,tms,tdi,tdo west:test_mode,scan_en,scan_in*,scan_out*
MACRO_ORIENTATIONS ?= R0 MX
UTILIZATION_GROWTH ?= 0.06
