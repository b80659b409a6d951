.. =====================================================================
.. floorplan.rst : rxfe outline, arrangement, budgets and power grid
.. =====================================================================

===============
rxfe Floorplan
===============

1 Floorplan
===========

The die of rxfe is a 2:1 rectangle sized from the measured cell areas. The
four channel partitions stand over a south band of port buffers in two
abutting pairs,
``u_chan0`` and ``u_chan1`` at the west end and ``u_chan2`` and ``u_chan3``
at the east end. Six banks stand turned in the gap between the pairs, in
three facing pairs with a collar channel between the pin edges of each
pair. Two upright banks stand back to back at the foot of the gap, with a
foot street on either side. Over the turned banks the head of the gap holds
the hub of the top (queue heads, arbiters, crossbar and drain). The other
eight banks stand in three rows over the pairs and the head, in a west, a
centre and an east column, and row 1 leaves its centre slot to the head.
Band A runs across the die over the partitions and holds the result queues
and the collars of row 1. Band C runs across the die between rows 2 and 3.
Between each north column and the centre column a corridor over the pair
holds the rest of the top's logic. The pass-through bus crosses the
partitions on their own tracks, a quarter in each, so ``u_chan0`` and
``u_chan2`` are mirrored to bring their bus pins under an edge gap or a
corridor. The following picture shows the placed top, with the partitions
and banks as outlines.

.. image:: images/rxfe_placed.png
   :width: 600

The scripts that build it are ``flow/rxfe/floorplan.tcl`` (outline),
``macros.tcl`` (partitions, banks and halos), ``regions.tcl`` (placement
fences), ``pins.tcl``, ``pdn.tcl`` and ``cut_budget.py``, with their
settings in ``flow/rxfe/settings.mk``. Every size below is computed by these
scripts from the netlist and the macro views. The floorplan figures in this
document come from the floorplan stage at commit 89354c2, and the routing
figures of section 8 from commit 9874e91. In that netlist the collars of
banks 0 to 7 select their own lane, the lanes of banks 8 to 15 are selected
in the corridors, and each partition carries a quarter of the pass-through
bus with its second stage. The read returns of banks 8 to 15 are chained
within one band each, and those of banks 0 to 7 form one chain that ends at
bank 7, beside the head of the gap.

2 Outline
=========

2.1 Rule
--------

The core less the partition and bank outlines holds the top's own cells at
53% utilization, and each partition outline holds its cells at 58%, so the
core area is

  A = 4 P + 16 B + T / 0.53,

where P is the partition outline, B the bank outline (784.48 x 118.78 um)
and T the top's cell area. Cell areas count every flop as the scan flop
that replaces it right after the floorplan, as the partition flow does.
The partition outline includes the partition's own 3.78 um core margin.

The core height is a whole number of rows and the core width takes up the
rounding, so the sized core stays within 0.2% of 2:1. The die adds one row
(3.78 um) at the south edge and 1.26 um at the north edge, which keep the
edge rails and their via stacks inside the outline. The core starts on the
row grid of the die. The south band under the partitions (three rows,
11.34 um, section 6) is added to the core's height after sizing, so the
die is 1.988:1.

The outline of release 1.4, sized so from its netlist, is held
(``DIE_SIZE``), so a later netlist changes the utilization and not the
die. The floorplan prints the die that the netlist would give. The
present netlist would give 3,102.24 x 1,566.18 um, and in the held die
its cells fill 53.3% of the core less the macros and the band, and 51.4%
with the band counted.

2.2 Areas and outline
---------------------

The following table gives the outline at the plan's estimate of 25 um2 a
cell and at the measured synthesis.

====================================  ===============  ===============
Figure                                Plan estimate    Synthesis
====================================  ===============  ===============
Partition cells                       16,000           16,214
Partition cell area (scan flops)      400,000 um2      333,723 um2
Partition outline                     689,655 um2      587,935 um2
Top cells                             13,000           19,015
Top cell area (scan flops)            325,000 um2      511,508 um2
Top free area at 53%                  613,208 um2      965,109 um2
Bank outlines (16)                    1,490,889 um2    1,490,889 um2
Core area                             4.863 mm2        4.803 mm2
Core                                  3,118.6 x        3,106.56 x
                                      1,559.3 um       1,546.02 um
South band                            -                3,106.56 x
                                                       11.34 um
Die                                   -                3,106.56 x
                                                       1,562.40 um
Top utilization                       53.0%            53.3% (51.4%
                                                       with the band)
====================================  ===============  ===============

The synthesis column's core and die are the held outline (section 2.1).
The measured partition is 17% smaller than the estimate and the measured top
57% larger, so the free area beside the macros grows from 12.6% to 20.0% of
the core. The arrangement in section 3 fits the measured outline and not
the estimated one.

3 Arrangement
=============

3.1 Choice
----------

Banks block Metal1 to Metal4, so every bank row needs a collar band on its
pin edge and every crossing of the bank array needs a street. The following
arrangements were sized against both outlines with a 40 um band between
facing bank rows, a 40 um band A over the partitions and 45 um streets
between bank columns. The synthesis column is that of commit 7a93d34, whose
die was 19 um narrower.

=====================================================  ==========  ==========
Arrangement                                            Plan        Synthesis
                                                       estimate
=====================================================  ==========  ==========
Partition row across the die, bank columns over it     12          15
Partition row, turned banks in facing pairs beside it  12          15
Partition row, a full-height column beside it, two     13          16
columns over it
Best mixture of turned and unturned banks found        14          16
=====================================================  ==========  ==========

Each figure is the number of banks that fit. The plan's four columns need
3,138 um plus three streets, more than either width, so three columns are
the most over a partition row. A turned bank is 784.48 um tall and two of
them need 1,569 um, more than either die height, so turned banks fit only
in one row. With the estimated areas no arrangement holds all 16 banks,
because the partitions take 56.7% of the core. With the measured areas a
full-height column with two columns of three over the partitions holds all
16, and so does a mixture of turned and upright banks.

The full-height column was built first, midway between the pairs. The hub
sat in a centre band between two banks of the column, whose only openings
were two mouths of 117 um, and every wire between the hub and the
partitions, the corridors and the lower banks passed them. The cut budget
found the mouths at 179% and 188% of their tracks, and no setting of the
heights and widths brought them within it. After the clock tree the global
route overflowed by 1,136 to 2,339 tracks at three placer seeds
(``runs/rxfe_route_4.rst``).

The arrangement in use is a mixture. Six banks stand turned in the gap
between the pairs, so that their collars face each other across channels
that run up to the hub, and the other ten stand upright at the foot of the
gap and in three rows over the pairs. The following table gives the global
route after the clock tree for each arrangement tried, at placer seeds 1, 2
and 3 (``runs/rxfe_route_4.rst`` and ``runs/rxfe_route_5.rst``).

================================================  ==========================
Arrangement                                       Overflow (tracks), seeds
                                                  1, 2, 3
================================================  ==========================
Three columns, bus in the streets, band A         2,615 (seed 1 only)
41.58 um
Three columns, bus in the partitions, band A      3,599, 4,334, 3,152
41.58 um
Three columns, bus in the partitions, band A      1,231, 2,339, 1,136
60.48 um, edge gaps 60 um
Six banks turned in three facing pairs in the     1,000, 741, 1,135
gap, one at its foot, the hub at its head
The same with two banks at the foot and the       1,059, 988, 596
centre slot of row 1 left to the hub
The same with the drain's read OR fenced beside   189, 152, 104
the drain
================================================  ==========================

With one bank at the foot, bank 7 held the centre slot of row 1 and the
hub met the corridors only at band A height beside it, so the hub's cells
spilled into the corridors. With two banks at the foot the head of the gap
opens onto band A and both corridors over its full height and the hub
clears, but band C over the centre column stayed full. Its east end was
filled by the drain's read OR, whose 192 cells no group held. Fenced beside
the drain, the OR takes the total of the router's congestion report to 205,
150 and 113 tracks, and no gcell edge is short of free tracks at any seed.
In the three columns the same fence loads the centre band's east mouth and
raises the overflow. The last arrangement of the table is the one in use.

The two north columns stand 60 um inside the die's west and east edges.
The corridors over the pairs then lie beside the centre column and the head
of the gap, so that the frame control, the configuration registers, the
downlink FIFO and the result queues that the placer puts there are close to
the hub. With the corridors at the die's edges their wires ran the length of
band A and over the partitions, and global routing of the three columns
overflowed a fifth more.

3.2 Regions
-----------

The following table gives the regions from south to north, and then the
columns of the gap and beside it. Heights are given for bands and widths
for streets, channels, corridors and gaps.

=======================  =====================  ==================================
Region                   Size (um)              Content
=======================  =====================  ==================================
South margin             3.78, below the core   ADC and bus output wires from
                                                the pins, the VDD strip under
                                                the partitions
South band               11.34, under the       port buffers of the ADC inputs
                         partitions             and bus outputs in two rows,
                                                and the partitions' halo
Partitions               543.84 x 1,081.08      ``u_chan0`` to ``u_chan3`` over
                                                the south band, abutting in
                                                pairs, each carrying a quarter
                                                of the bus
Edge band                34.02                  collar of bank 0, between the
                                                core's south edge and bank 0
Foot banks               2 x 118.78,            banks 0 and 1, back to back in
                         one row apart          the middle of the gap
Foot band                34.60                  collar of bank 1, between bank 1
                                                and the turned banks
Turned banks             313.74 to 1,098.22     banks 2 to 7 in three facing
                                                pairs
Band A                   56.70                  result queues, partition pins,
                                                collars of banks 12 and 13
Head of the gap          177.82, over the       queue heads, arbiters, crossbar,
                         centre column's        drain and its read OR, between
                         width                  the turned banks and bank 8
North rows 1 and 2       241.92                 banks 12 and 13 (row 1) and 10,
                                                8, 14 (row 2), 4.36 apart
Band C                   45.36                  collars of rows 2 and 3
North row 3              118.78                 banks 11, 9, 15 at the north
                                                edge of the core
Foot streets             72.96 (west),          beside the foot banks up to the
                         73.76 (east)           turned banks, clk and rst_n,
                                                wires into the foot and edge
                                                bands and the channels
Channels                 67.80                  between the banks of each turned
                                                pair, their two collars
Corridors                316.16 (west),         bus quarters of ``u_chan1`` and
                         316.96 (east)          ``u_chan2`` with their first
                                                stage, lane selects of the north
                                                banks, frame control,
                                                configuration, downlink, queues
Edge gaps                60.00                  between each north column and
                                                the die edge, bus quarters of
                                                ``u_chan0`` and ``u_chan3`` with
                                                their first stage, side pins
=======================  =====================  ==================================

The gap between the pairs is 931.20 um wide, the die width less four
partitions. Row 1 leaves its centre slot empty, so the head of the gap
opens onto band A and both corridors along its west and east sides. Banks
2j and 2j+1 form an MBIST pair. From bank 2 on each pair shares a channel or
a band, and banks 0 and 1 stand back to back at the foot. The bank slots are
a table in ``macros.tcl``.

3.3 Orientation and halos
-------------------------

An upright bank in R0 has its pins on its south edge, and in MX on its north
edge. A turned bank in R90 has its pins on its east edge, and in R270 on its
west edge. In each turned pair the west bank is R90 and the east bank R270,
so that both pin edges face the channel between them. At the foot, bank 0
(R0) faces down into the edge band and bank 1 (MX) faces up into the foot
band. Row 1 (R0) faces band A, and rows 2 (MX) and 3 (R0) face band C.
Elsewhere banks stand back to back, at least one row (3.78 um,
``BANK_GAP``) apart, since their wells reach their outlines and need 1.8 um
of p-well between them (NW.b1). The turned banks keep the same distance
from the partitions. Partitions stand with their ADC pins south,
``u_chan1`` and ``u_chan3`` in R0 and ``u_chan0`` and ``u_chan2`` mirrored
(MY), so that the bus pins near each partition's east edge lie under the
west edge gap, the west corridor, the east corridor and the east edge gap.

Rows are cut 1 um around every macro, which is the halo that the floorplan
check holds. A bank's wells and buried n-layer reach its outline, and the
kit asks up to 3.2 um of p-well between them and the wells of another net
(NBL.c), so placement blockages keep cells 3.5 um from every bank
(``BANK_HALO``). With 1 um the top's first sign-off run found 4,585 NW.b1,
261 NBL.d and 64 NBL.c faults along the banks (``runs/rxfe_signoff_1.rst``).

The channels and the foot and edge bands are reached only from the head and
the foot of the gap. Each is therefore an exclusive region that holds only
the collars of the banks that face it, 3,449 cells in all
(``flow/rxfe/regions.tcl``). Without them the placer put result queue, bus
and crossbar cells into such bands, whose wires then ran along them. A
repair buffer whose loads all lie in one region joins that region before
legalization (``flow/common/place.tcl``), so the reset and scan enable
trees reach the collars from inside. Left outside, the last buffers of an
earlier floorplan drove a band's whole width, and the reset recovery into
its collars missed by up to 2.28 ns. Synthesis buffers are removed before
placement, except those at ports, because their trees joined lane loads of
collars in different bands (``runs/rxfe_route_2.rst``).

The lane select of each north bank is an exclusive region in the corridor on
the side of its collar, at the height of the collar's band. The regions span
the corridor's width inside the bank halos and hold their cells at 40%,
with at least six rows. The following table gives them.

=========  ================  =======  ===========
Banks      Corridor          Band     Height (um)
=========  ================  =======  ===========
8, 10, 11  west              C        30.14
12         west              A        22.68
9, 14, 15  east              C        30.10
13         east              A        22.68
=========  ================  =======  ===========

They hold 1,042 cells. In the three columns the placer, left free, drew
the selects of banks 8 and 9 into band C over the centre column, and their
four lanes then climbed over the banks below (``runs/rxfe_route_3.rst``).

The drain ORs the read returns of the six chain feet (banks 7, 8, 10, 12,
13 and 14), and synthesis flattens that OR into 192 unnamed cells. They are
found as the unnamed cells on a path from a collar to the drain that no
drain register also feeds, and held in an exclusive region 29.12 um wide at
the east end of the head of the gap, over its full height inside the bank
halos, which holds them at 40%. Each foot's return then comes down a
corridor or along the head to the drain. Left free, the OR's first stage
stood in band C at the east end of the centre column, and 185 to 216 of the
wires across that end of the band belonged to it (``runs/rxfe_route_5.rst``).

The foot streets carry soft placement blockages from the core's south edge
up to the turned banks, so that global placement puts no logic there. They
carry the wires into the foot and edge bands and the lower ends of the
channels, which have no other way past the partitions and banks. Repair
buffers may still stand in them, because the buffers of the reset, scan
enable and lane trees into the fenced bands and the clock root at the pins
can stand nowhere else.

Every fence is released at the end of placement. Kept, the fences of an
earlier floorplan put the clock tree and hold buffers of a band's collars
into the streets beside it, and the top overflowed 13,394 tracks after the
tree against 5,233 with them released.

3.4 Partition outline
---------------------

The partition flow gives an outline of 543.84 x 1,081.08 um with an aspect
of 100:200 (width to height) for its core. After each synthesis
``macros.tcl`` also reports the outline of the same area that leaves band A
and the channels equal margins over their minimums. At commit 89354c2 that
outline is 538.57 x 1,091.66 um, with 16.12 um over both minimums. The
partition keeps 543.84 x 1,081.08 um, which leaves band A 26.70 um and the
channels 9.10 um over their minimums (section 8). With the plan's 785:880
each partition would be 724 um wide, and the four would leave a gap of
210 um for six turned banks that need 713 um, so the floorplan stops with an
error.

4 Cut Budget
============

4.1 Supply
----------

Vertical wires use Metal2 and Metal4 at 0.48 um pitch and horizontal wires
Metal3 and Metal5 at 0.42 um pitch. The budget counts 35% of Metal2 and
Metal3, which carry the pin access of every cell, and 85% of Metal4 and
Metal5, and loses 4% of the vertical tracks to the via stacks of the
TopMetal1 straps. A gap between macros then gives 2.40 vertical tracks per
um and 2.86 horizontal tracks per um. Over a block only Metal5 is open,
east-west, between the block's own supply shapes. These tracks are reached
only from a street, a channel, a corridor or an edge gap at the same
height. The following table gives the share of Metal5 that each block
leaves.

============  ==========================================  =======  ==========
Block         Metal5 taken by                             Share    Tracks per
                                                                   um
============  ==========================================  =======  ==========
Partition     a 2 um strap every 37.8 um                  94.7%    1.92
Upright bank  three pairs of 3 um straps over 118.78 um   84.8%    1.72
Turned bank   136 via stack pads of 2.81 um over          51.3%    1.04
              784.48 um
============  ==========================================  =======  ==========

A turned bank has no Metal5 straps. Its Metal4 supply stripes run east-west,
and 136 of them, 68 a supply, take a stacked via from TopMetal1 whose
Metal5 pad closes those tracks (section 7.1). The other stripes are crossed
by no strap of their supply.

4.2 Demand
----------

The budget is computed by ``flow/rxfe/cut_budget.py`` in the floorplan
stage, from the floorplan's netlist and the placed macros and pins. Every
cell belongs to a placement group, placed at the point given in the
following table.

================================================  ==========================================
Group                                             Point
================================================  ==========================================
Fenced cells (collars of banks 0 to 7, lane       centre of their fence
selects of banks 8 to 15, the drain's read OR)
Result queue of partition p                       middle of band A, over the mean of the
                                                  partition's result pins
Collars of banks 8 to 15                          13 um from the middle of the bank's pin
                                                  edge, in its band
Crossbar with the arbiters, drain, frame          centre of the head of the gap
controller, configuration registers, status,
sync error flags
Rest of the control (downlink, FIFO, TAP, MBIST   middle of the east corridor at the height
controller and their crossings)                   of band C
First stage of bus bit i                          pin ``txp_in[i]``
Core and bus reset synchronizers                  10 um north of pin ``clk``
Downlink and JTAG reset synchronizers             10 um inside the east die edge, at band C
Unnamed logic and buffers                         the group of most of its neighbours
================================================  ==========================================

A pin of a partition or a bank counts 1 um outside the nearest edge of its
macro, and a port at its pin. Each net that joins more than one point is
routed over a grid of the free space and of Metal5 over the blocks, in
cells of at most 40 um, as a tree from its first point. Nets with the same
points are routed in bundles of 16. The routing is repeated four times, and
each time the cost of a grid edge rises with its use above 70% and with its
history, so that wires leave a full band for a longer way round where one
exists. A cut is a line across a street, a band, a channel or a block. Its
demand is the number of nets whose routes cross it, and a cut measured at
several heights or places is reported where it is fullest. On the held
outline with the present netlist the budget counts 4,619 nets between
placement groups over 44 cuts, and no cell is left without a group.

4.3 Result
----------

The following table gives the budget of the floorplan of the held outline
with the present netlist.
The edge band's cut runs from the die's south edge, so it includes the
south margin.

======================================  ========  ======  =====  ======
Cut                                     Span      Tracks  Nets   Use
                                        (um)
======================================  ========  ======  =====  ======
west foot street                           72.96     175    145   82.8%
east foot street                           73.76     177    125   70.6%
Metal5 over the foot banks                118.78     204     23   11.3%
edge band                                  37.80     108    189  175.0%
foot band                                  34.60      99    174  176.0%
channel of banks 2 and 3                   67.80     163    299  183.8%
channel of banks 4 and 5                   67.80     163    297  182.5%
channel of banks 6 and 7                   67.80     163    280  172.1%
Metal5 over bank 2                        784.48     814    123   15.1%
Metal5 over bank 3                        784.48     814    639   78.5%
Metal5 over bank 4                        784.48     814    634   77.9%
Metal5 over bank 5                        784.48     814    611   75.0%
Metal5 over bank 6                        784.48     814    589   72.3%
Metal5 over bank 7                        784.48     814    163   20.0%
head of the gap west mouth                177.82     508    680  133.8%
head of the gap east mouth                177.82     508    781  153.7%
west edge gap                              60.00     144    136   94.4%
west corridor                             316.16     759    558   73.5%
east corridor                             316.96     761    806  106.0%
east edge gap                              60.00     144    158  109.7%
band A at the west column                  56.70     162    171  105.6%
band A at the pair boundary west           56.70     162    181  111.7%
band A at the west corridor                56.70     162    138   85.2%
band A at the west edge of the gap         56.70     162    160   98.8%
band A at the east edge of the gap         56.70     162    196  121.0%
band A at the east corridor                56.70     162    149   92.0%
band A at the pair boundary east           56.70     162    184  113.6%
band A at the east column                  56.70     162    162  100.0%
band C at the west column                  45.36     130    115   88.7%
band C at the centre column west           45.36     130    120   92.6%
band C at the centre column east           45.36     130    142  109.6%
band C at the east column                  45.36     130    120   92.6%
Metal5 over the west column in row 1      118.78     204    145   71.1%
Metal5 over the east column in row 1      118.78     204    156   76.5%
Metal5 over the west column in row 2      118.78     204     67   32.8%
Metal5 over the centre column in row 2    118.78     204    227  111.3%
Metal5 over the east column in row 2      118.78     204     75   36.8%
Metal5 over the west column in row 3      118.78     204     56   27.5%
Metal5 over the centre column in row 3    118.78     204    228  111.8%
Metal5 over the east column in row 3      118.78     204     73   35.8%
Metal5 over u_chan0                      1081.08    2072      0    0.0%
Metal5 over u_chan1                      1081.08    2072      0    0.0%
Metal5 over u_chan2                      1081.08    2072      0    0.0%
Metal5 over u_chan3                      1081.08    2072      0    0.0%
======================================  ========  ======  =====  ======

Every cut may take 70% of its tracks (``CUT_LIMIT``). The floorplan stops
with an error where a cut exceeds that, unless the cut is listed in
``CUT_BUDGET_OPEN`` with its measured use, and it stops where a listed cut
grows past its figure. The 33 cuts over 70% all stand open at the figures
of this table. The fullest are the three collar channels, at 172% to 184%,
and the edge and foot bands, at 175% and 176%. Each channel is reached only
from the head and the foot of the gap, and the two bands only from the foot
streets. The head's mouths follow, at 154% (east) and 134% (west).
Against the netlist of release 1.4 on the same outline, 144 more nets
join placement groups, and the counts moved by up to 14% on cuts of over
100 nets (the east corridor, 705 to 806 nets). The cause of the moves was
not traced.

The model was compared with the global route of an earlier layout on the
same floorplan, while it still closed Metal5 over a turned bank at all 200
supply stripes (28.4% left). Both find the collar channels the worst area. For Metal5
over the inner turned banks, the head's mouths, the corridors and the foot
streets the two agree within about 15%. The model put the head's mouths at
125% and 157%, while the router routed 555 to 650 nets across them with
almost no overflow. The router's hot spot in band A lies near the west
corner of bank 13, in the east pair only, which the model does not single
out. Across band C the model counts about 35% fewer nets than the router.
For the edge and foot bands and for Metal5 over banks 8 and 9 the model's
figures are about three times the router's crossings. The model's constants
were not tuned to match the router.

5 Bands
=======

A collar holds 10,748 um2 of cells on average with scan flops and with the
synthesis buffers that are removed before placement, which takes 25.85 um
of a 784.48 um bank edge at 53%. ``macros.tcl`` derives the bands from this
depth. A band of one collar needs the collar and two bank halos of 3.5 um,
32.85 um, and a band of two collars needs 58.70 um. The following table
gives the band heights against the collars they hold.

=====================  ========  =======  =================  ===========================
Band                   Height    Collars  Collars at 53%     Rest of the band
                       (um)               (um)
=====================  ========  =======  =================  ===========================
Edge band              34.02     1        25.85              none (fenced)
Foot band              34.60     1        25.85              none (fenced)
Channels (width)       67.80     2        51.70              none (fenced)
Head of the gap        177.82    0        -                  queue heads, arbiters,
                                                             crossbar, drain, read OR
Band A                 56.70     1        25.85              queues, partition pins
Band C                 45.36     2        51.70              none
=====================  ========  =======  =================  ===========================

The edge band is one collar with its halos rounded up to whole rows, and
the turned banks start on the first row at least 32.85 um above bank 1,
which leaves the foot band 34.60 um. The channels take the rest of the gap
after six turned banks and four bank gaps, (931.20 - 6 x 118.78 - 4 x
3.78) / 3 = 67.80 um, and must hold two collars. At 45.36 um (``BAND_C``)
band C leaves 38.36 um inside its halos, so two collars of the mean size
fill 71% of its rows there. Row 3 stands at the core's north edge, row 2
under band C and row 1 at least one bank gap under row 2, on the row grid.
Band A takes the rest of the height over the partitions, 56.70 um, and the
head of the gap the rest of the centre column between the turned banks and
bank 8, 177.82 um.

6 Pins
======

Pins are placed by ``pins.tcl`` from port patterns, against the placed
macros. The following table gives the edges.

=====  =============================================  ==============================
Edge   Ports                                          Place
=====  =============================================  ==============================
South  adc0 to adc3 (data and sync)                   under the adc\_ pins of each
                                                      partition, 20 um either side
South  txp_out[32p+31:32p]                            under the txp_out pins of
                                                      partition p, in their order
South  clk, rst_n                                     foot of the west foot street
North  txp_in[32p+31:32p]                             over the txp_in pins of
                                                      partition p, in their order
East   out_*                                          band A
East   dl_*, tck, trst_n, tms, tdi, tdo               band C
West   test_mode, scan_en, scan_in                    band A
West   scan_out                                       band C
=====  =============================================  ==============================

Below the partition top both side edges are partition walls, so side pins
stand at the heights of band A and band C, in the gaps beside the north
columns. Every port gets a buffer of its own at placement. An ADC port
feeds one partition pin 15.12 um above it, and a bus output is driven by
one, across the south margin and the south band. The band's lower two rows
hold the port buffers of these 180 ports, 45 under each partition
(``port_buffers.tcl``): each is a two-times buffer, placed in the band's
rows in the order of its port as near the middle between port and pin as
the buffer before it allows, fixed, and kept from repair with its two nets.
Left to legalization and repair, the 32 bus output buffers of a partition,
whose pins stand within 30 um, were sized up to eight times and spread over
150 um of a single row, and some stood in the street feet. Placed so, the
farthest stands 22.5 um from its port, counted along x and y. The band's third row lies in the
partitions' 1 um halo and is left empty, and a soft blockage keeps the
global placer's cells out of the band under the partitions. Vertical pins
are on Metal2 and Metal4 and horizontal pins on Metal3.

7 Power Grid
============

7.1 Layers
----------

The following table gives the grid of the top.

==========  =========  ========  =========  ==================================
Layer       Direction  Width     Pitch      Where
                       (um)      (um)
==========  =========  ========  =========  ==================================
Metal1      east-west  0.44      rows       rails of the top's rows
Metal5      east-west  3.0       39.2       across each upright bank's Metal4
                                            supply pins, three pairs a bank
TopMetal1   north-     10.0      60.0       over bands, streets and banks,
            south                           not over the partitions
TopMetal1   north-     2.0       -          in a foot street that the
            south                           pattern leaves without a supply
TopMetal1   north-     10.0      30.0       on each TopMetal1 supply pin of
            south                           a partition, as long as the pin
TopMetal1   north-     10.0      30.0       stubs in the south band under
            south                           the partitions' supply pins
TopMetal1   east-      2.4       -          VDD strip along the south margin
            west                            under each pair of partitions
TopMetal2   east-west  10.0      60.0       everywhere, over the partitions
                                            too
==========  =========  ========  =========  ==================================

Rails join TopMetal1 through via stacks two cuts wide, so a strap closes
only about 1.2 um of vertical tracks at each row. VDD!, VDDARRAY! and VSS!
of the banks join VDD and VSS. Each upright bank gets its own grid of
Metal5 straps with vias down to its Metal4 pins and up to TopMetal1. A
turned bank's Metal4 supply pins run east-west, so it gets no Metal5
straps, and the top's TopMetal1 straps over it take stacked vias down to
every Metal4 supply pin they cross. The long VDD! pins in the middle of the
bank and the VDDARRAY! stretch are each wider than the strap pitch, so
every supply is reached. Each partition gets a grid with TopVia2 only, from
the top's TopMetal2 straps to its TopMetal1 supply pins.

The rows of the south band under the partitions are made by ``pdn.tcl``,
since the halo cut leaves none there and the top's straps stop at the
partitions. The partition's abstract obstructs TopMetal1 over its whole
outline, and its supply pins start 3.15 um (VSS) and 3.56 um (VDD) inside
its south edge, so nothing of the top's can reach them from the band. The
band gets its supply as follows:

- VSS: the top's lowest TopMetal2 strap (6.78 to 16.78 um) runs through the
  band. Under each VSS pin of a partition a TopMetal1 stub stands in the
  band, 10 um wide and ending 2 um short of the partition, with a TopVia2
  array of three rows onto that strap (34 arrays; two stubs lie where the
  strap is cut round a VDD tap).
- VDD: a TopMetal1 strip 2.4 um wide runs along the south margin under each
  pair of partitions and takes a TopVia2 array from the VDD tap on
  TopMetal2 that crosses it (one tap a pair). Under each VDD pin a stub
  rises from the strip.
- The band's first row is flipped, so that its Metal1 rails are VDD, VSS
  and VDD from the south, and each supply's stubs reach their rails
  without crossing the strip. Each stub takes a copy of the grid builder's
  own rail via stack onto every rail of its supply (108 stacks).
- The lowest VSS strap had fed the partitions' VSS pins straight from the
  south taps before they stood over the band, and the top's static drop on
  VSS rose from 0.69% to 0.95% without it (rxfe_release_5). Over each
  partition that strap's pieces reach 6.5 um past the foot of its VSS
  pins, and each VSS pin takes a TopVia2 array of three rows there (34
  arrays).

Where a TopMetal1 strap stands over a bank's edge, the grid builder puts a
rail's via stack beside the bank's own Metal5 to TopMetal1 array, and their
TopVia1 cuts come closer than the rules allow (TV1.a and TV1.b). That stack
loses its TopVia1 cut, and its Metal5 pad still joins the bank's strap of
the same supply (two cuts at commit 89354c2). Where a strap overhangs the
east edge of bank 13 or bank 15, a rail's Metal5 pad in the first row beside
the bank stood 0.03 um from the end of the bank's Metal5 strap of the same
supply, which sign-off's DRC found (M5.b). ``pdn.tcl`` fills both notches,
so that pad and strap are one shape.

A partition's supply pins are nine straps of each supply, 4 um wide and
1,074 um long, and over the partitions they are the only north-south
metal. With them alone the top's static drop on VSS was 0.90% at the
partitions' centres (``runs/rxfe_release_1.rst``). Each pin now carries a
strap of the top's, 10 um wide, centred on it and as long as it, so that
pin and strap are one shape of one supply. The next pin of the other
supply stays 23 um away, and no such strap comes within 10 um of a
partition's edge.

The TopMetal1 pattern alternates between the supplies every 30 um. Where
a pair has a channel between its partitions, ``pdn.tcl`` takes the
pattern's offset in the middle of the widest range of phases that keeps
every pattern strap out of the channels, because a channel of 26 um that
held one 10 um strap had no room left for one of the other supply. With
the pairs abutting the offset is 15.0 um.

The partition grid has the rows' halo of 1 um, which cuts every TopMetal1
pattern strap that comes that close to a partition. A foot street that is
then left without a full strap of a supply gets a 2 um strap of it, 6 um or
more from the partition edges and 2 um clear of the pattern straps that
remain. Without the halo a pattern strap 0.84 um from ``u_chan3`` was
dropped together with the gap strap beside it, and the grid builder removed
every row of the east channel of an earlier floorplan.

7.2 Taps
--------

Each rail has six taps on TopMetal2, three on the south edge and three on
the north edge, near one sixth, one half and five sixths of the width (VSS
25 um west of these points and VDD 25 um east). A tap is a stub 30 um wide
from the rail's outermost strap on that edge to the die edge, where a wire
of the chip can meet it. The outermost strap of the other rail lies
between the inner rail's strap and the edge, so it is cut 5 um clear of
each stub, and its TopVia2 cuts there are removed. TopMetal1 joins its
pieces. The taps are the only supply pins of the top, so the sign-off IR
check feeds the grid at these points alone.

7.3 Static IR budget
--------------------

Each level may drop 0.8% of 1.2 V, 9.6 mV, at the workload's peak power.
The top's share is taken from the taps to the cell rails and to the
partition pins. A hand estimate of the drop for each 100 mA of supply
current spread evenly over the die is given in the following table.

=====================================================  =========
Part                                                   Drop (mV)
=====================================================  =========
North-south conduction from both edges, 0.22 ohm/sq    1.4
mean sheet of TopMetal1 over the die
Spreading from three taps an edge into the mesh,       2.0
0.105 ohm/sq
Rail via stack, 42 ohm, at about 5 uA                  0.2
Total                                                  3.6
=====================================================  =========

The top's share of 9.6 mV therefore holds up to about 260 mA of peak
current, about 310 mW at 1.2 V. A vectorless power estimate of the placed
levels at the typical corner, with every net toggling in 20% of cycles and
no clock tree, gives 32 mW a partition and 60 mW for the top's own logic.
With 10 to 35 mW for the banks that is 195 to 220 mW, or 165 to 185 mA,
before the clock trees. Both figures are estimates, to be replaced by the
sign-off IR figure at the workload's power.

7.4 Electromigration
--------------------

At 1.25 times a peak of 260 mA each tap carries 54 mA, which splits both
ways along a 10 um TopMetal2 strap, 2.7 mA per um against 6.4 mA per um
(80% of half the LEF limit of 16 mA per um). A TopMetal1 strap carries
under 10 mA against 60 mA. A 2 um foot street strap feeds only rows of its
street, under 1 mA.

8 Margins
=========

The following table gives the margins of the arrangement at commit 89354c2.
A channel's minimum is its two collars at 53% with their halos (2 x 25.85 +
2 x 3.5 um).

=====================  ==========  ==========  ==========
Figure                 Size (um)   Minimum     Margin
                                   (um)        (um)
=====================  ==========  ==========  ==========
Band A                 56.70       30          26.70
Foot streets           72.96       58          14.96
(narrower)
Head of the gap        177.82      68          109.82
Channels               67.80       58.70       9.10
=====================  ==========  ==========  ==========

The minimums of band A, the foot streets and the head of the gap are
``BAND_A_MIN``, ``STREET_MIN`` and ``CENTER_BAND_MIN``. For each 1% of top
cell area the die width moves by about 2.9 um and its height by about
1.5 um. A change of width goes to the gap, half of it to each foot street
and a third of it to each channel, and band A and the head of the gap move
in whole rows. The scripts stop with an error when band A, the head of the
gap or a foot street falls under its minimum or a channel under its two
collars, and the cut budget stops the floorplan where a cut grows (section
4.3).

Global routing holds back 90% of Metal5 over the last 10.8 um of each
partition at its north edge, where the pads of the partition's rail via
stacks cut the tracks and its north pins are reached, and 50% of Metal5
over the last 3.6 um of each upright bank's pin edge
(``flow/rxfe/pin_edges.tcl``). The detailed router did not keep to that
share and left its Metal5 shorts on these tracks, so they are also blocked:
each partition's strip below its 1.26 um pin row (``PARTITION_PIN_ROW``)
and each upright bank's 3.6 um pin edge. The partitions' pins keep their
vias in the pin row, and the banks' pins are reached on Metal4 from the
bands.

The top's detailed route at commit 9874e91 leaves 74 violations. Of these,
72 are TopMetal1 faults where the top's straps lie on the partitions' own
supply pins, which are shapes of one net, and the ECO stage
(``flow/rxfe/eco.tcl``) leaves no other. The global router's final report
after the clock tree totals 657 tracks, since it counts the blocked strips
as full. The figures of the layouts tried are in ``runs/rxfe_route_5.rst``
to ``runs/rxfe_route_7.rst``.
