# =============================================================================
# settings.mk : rxfe flow settings by stage
# =============================================================================

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------

# The routed views carry the partition's own clock latency, which the top's
# tree balances against. The placed views saw the whole unbuilt clock net as
# the clk pin's load (8.7 pF) and gave no latency.
BLOCK_LEFS ?= $(BUILD)/rxchan/views/rxchan.lef
BLOCK_LIBS ?= $(BUILD)/rxchan/views/rxchan_slow.lib
BLOCK_GDS  ?= $(BUILD)/rxchan/6_final.gds

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

TOP_UTILIZATION   ?= 0.53

# The outline of release 1.4, sized from its netlist at 53%. An empty value
# sizes the die from the netlist again.
DIE_SIZE          ?= 3106.56 1562.40
SIGNAL_LAYERS     ?= Metal2-Metal5

# Distances in um. Band C holds its two collars in 45.36 um once their lanes
# are selected in the corridors, and band A takes the rest of the height over
# the partitions. A foot street keeps the 58 um that a street of the lower
# column needed. The north columns stand 60 um inside the die edges, since
# the edge gaps carry a quarter of the bus and its first stage. The head of
# the gap keeps at least the centre band's old minimum. The south band
# under the partitions is three rows: the lower two hold the port buffers of
# the ADC inputs and bus outputs, 45 a partition, whose pins stand within
# 30 um, and the third lies in the partitions' halo.
SOUTH_BAND        ?= 11.34
PARTITION_CHANNEL ?= 0
STREET_MIN        ?= 58
BAND_C            ?= 45.36
NORTH_INSET       ?= 60
BAND_A_MIN        ?= 30
CENTER_BAND_MIN   ?= 68
MACRO_HALO        ?= 1
BANK_HALO         ?= 3.5

# Space between banks that stand back to back, for the 1.8 um of p-well
# between their wells (NW.b1); one row keeps the banks on the row grid
BANK_GAP          ?= 3.78

# Every cut may take 70% of its usable tracks. A cut that the arrangement
# cannot bring under that stands here with its measured use in percent, and
# the floorplan stops if it grows or another cut goes over. The figures are
# those of the floorplan of the held outline.
CUT_LIMIT         ?= 0.70
CUT_BUDGET_OPEN   ?= west foot street=82.8; \
                     east foot street=70.6; \
                     edge band=175.0; \
                     foot band=176.0; \
                     channel of banks 2 and 3=183.8; \
                     channel of banks 4 and 5=182.5; \
                     channel of banks 6 and 7=172.1; \
                     Metal5 over bank 3=78.5; \
                     Metal5 over bank 4=77.9; \
                     Metal5 over bank 5=75.0; \
                     Metal5 over bank 6=72.3; \
                     head of the gap west mouth=133.8; \
                     head of the gap east mouth=153.7; \
                     west edge gap=94.4; \
                     west corridor=73.5; \
                     east corridor=106.0; \
                     east edge gap=109.7; \
                     band A at the west column=105.6; \
                     band A at the pair boundary west=111.7; \
                     band A at the west corridor=85.2; \
                     band A at the west edge of the gap=98.8; \
                     band A at the east edge of the gap=121.0; \
                     band A at the east corridor=92.0; \
                     band A at the pair boundary east=113.6; \
                     band A at the east column=100.0; \
                     band C at the west column=88.7; \
                     band C at the centre column west=92.6; \
                     band C at the centre column east=109.6; \
                     band C at the east column=92.6; \
                     Metal5 over the west column in row 1=71.1; \
                     Metal5 over the east column in row 1=76.5; \
                     Metal5 over the centre column in row 2=111.3; \
                     Metal5 over the centre column in row 3=111.8;

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

SCAN_CHAINS      ?= clk:16-21 dl_clk:22 tck:23
SCAN_CHAIN_LIMIT ?= 1000

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

PLACE_DENSITY ?= 0.64

# Placer seed. With the partition views extracted as sign-off extracts, seeds
# 1, 2 and 3 left 301, 301 and 468 tracks of overflow after the clock tree,
# and seed 1 the fewest routing violations and the best setup after the ECO
# stage (104 violations and -0.095 ns, against 162 and -0.120 ns).
PLACE_SEED    ?= 1

# Pins that one tie cell may hold, the Liberty fanout limit
TIE_FANOUT    ?= 8

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Cluster size and diameter in sinks and um, skew and hold margin in ns. The
# hold margin is the one that the banks' input hold times need at the fast
# corner.
CTS_CLUSTER_SIZE     ?= 8
CTS_CLUSTER_DIAMETER ?= 60
CTS_MAX_SKEW         ?= 0.10
# Spacing of the clock nets above the leaves. Doubled at the top as well,
# the router left up to 30 um of default-width wire on 11 to 17 of its 700
# nets where the rule's spacing did not fit among the crowded bands.
CLOCK_SPACING        ?= *1
HOLD_MARGIN          ?= 0.10

# Buffers between a bank's clock pin buffer and the net of its collar's
# write clock gate; two cut the hold buffers of the top from 3,519 to 1,835
HOLD_ADVANCE_LEVELS  ?= 2

# Latest that a partition's registers may run behind the top's, in ns
PARTITION_CLOCK_LATE ?= 0.02

# Slew and load repair after the timing repair at global route, with this
# margin in percent. The extraction after detailed routing read the
# partitions' result outputs into result queue 2 up to 50% over their
# estimate (0.46 against 0.37 pF at u_chan2/res_data[25]).
LOAD_REPAIR_MARGIN   ?= 15

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Share of each layer's tracks held back from global routing. The platform's
# 0.05 on every layer left the least overflow on the placed top (6,406 tracks,
# against 19,514 at 0.15), spread at most 4 tracks over any edge.
LAYER_ADJUSTMENTS ?= Metal2:0.05 Metal3:0.05 Metal4:0.05 Metal5:0.05

# Share of Metal5 held back along macro pin edges (flow/rxfe/pin_edges.tcl):
# over a partition's north edge from its last Metal5 strap on, and over the
# last 3.6 um of a bank row's pin edge
PARTITION_EDGE_STRIP      ?= 10.8
PARTITION_EDGE_ADJUSTMENT ?= 0.9
# Depth of the partitions' pin row, above which Metal5 over the strip stays
# open for the pins' vias
PARTITION_PIN_ROW         ?= 1.26
PIN_EDGE_STRIP            ?= 3.6
PIN_EDGE_ADJUSTMENT       ?= 0.5
ANTENNA_MARGIN    ?= 30

# The global route keeps its overflow and leaves it to the detailed router,
# which runs in calls of three passes (flow/rxfe/route.tcl). Given three,
# the router's first pass left 68,073 violations and the third 66,459;
# given six or more, its first pass left 113,558 and the second 329,984.
# Further calls of three took 59,484 down to 34,996, 32,057, 30,520 and
# 29,574, so calls end once one removes less than 3%.
ROUTE_OVERFLOW    ?= 1
ROUTE_ITERATIONS  ?= 3
ROUTE_ROUNDS      ?= 6
ROUTE_ROUND_GAIN  ?= 0.03

# Passes of the ECO stage (flow/rxfe/eco.tcl), each a repair on the last
# extraction, and the rounds of each pass, which take up every net left in a
# violation and route it again. The rounds of a pass can reroute a repaired
# net the long way round a full area: after two passes a NAND2 drove
# 0.311 pF to a collar's write register (-0.447 ns), so a third pass
# repairs on the second's extraction.
ECO_PASSES        ?= 3
ECO_ROUNDS        ?= 5
# Setup margin in ns of the last pass, whose rerouted nets are extracted only
# by the final stage: aimed at 0, such a pass ended at -0.018 ns
ECO_SETUP_MARGIN  ?= 0.03
# Slew and load repair after the setup repair of each pass (eco.tcl)
ECO_LOAD_REPAIR   ?= 1
# Slew in ns above which an output on a path still short after setup repair
# gets a buffer for all its loads (eco.tcl)
ECO_SLOW_SLEW     ?= 1.0

# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------

PIN_SIDES          ?= south:adc*,txp_out*,clk,rst_n north:txp_in* east:out_*,dl_*,tck,trst_n,tms,tdi,tdo west:test_mode,scan_en,scan_in*,scan_out*
MACRO_ORIENTATIONS ?= R0 MX MY R90 R270
UTILIZATION_GROWTH ?= 0.06
