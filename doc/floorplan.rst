.. =====================================================================
.. floorplan.rst : rxfe outline, arrangement, budgets and power grid
.. =====================================================================

===============
rxfe Floorplan
===============

1 Floorplan
===========

The die of rxfe is a 2:1 rectangle sized from the measured cell areas. The
four channel partitions stand on the south edge in two abutting pairs,
``u_chan0`` and ``u_chan1`` at the west end and ``u_chan2`` and ``u_chan3``
at the east end. The 16 banks stand in three columns. A centre column of
ten banks runs the full height midway between the pairs, and a column of
three banks stands over each pair, 60 um inside the die's west and east
edges. Two equal streets flank the centre column and carry the vertical
wires past its lower banks. The pass-through bus crosses the partitions
on their own tracks, a quarter in each, so ``u_chan0`` and ``u_chan2``
are mirrored to bring their bus pins under an edge gap or a corridor.
Band A runs across the die over
the partitions and holds the result queues and the collars of the lowest
north bank row. In the centre column it widens into the centre band, which
holds the queue heads, the arbiters, the crossbar and the drain. Band C
runs across the die between the two upper bank rows. Between each north
column and the centre column a corridor over the pair holds the rest of
the top's logic.

.. image:: images/rxfe_placed.png
   :width: 600

The scripts that build it are ``flow/rxfe/floorplan.tcl`` (outline),
``macros.tcl`` (partitions, banks and halos), ``pins.tcl`` and
``pdn.tcl``, with their settings in ``flow/rxfe/settings.mk``. Every size
below is computed by these scripts from the netlist and the macro views.
The figures in this document come from a synthesis of the RTL at commit
0c0a56b, in which the collars of banks 0 to 7 select their own lane, the
lanes of banks 8 to 15 are selected in the corridors, each read return
chain stays within one band, and each partition carries a quarter of the
pass-through bus with its second stage.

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
rounding, so the die stays within 0.2% of 2:1. The die adds one row
(3.78 um) at the south edge and 1.26 um at the north edge, which keep the
edge rails and their via stacks inside the outline. The core starts on the
row grid of the die.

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
Top cells                             13,000           18,836
Top cell area (scan flops)            325,000 um2      509,052 um2
Top free area at 53%                  613,208 um2      960,475 um2
Bank outlines (16)                    1,490,889 um2    1,490,889 um2
Core area                             4.863 mm2        4.803 mm2
Core                                  3,118.6 x        3,106.56 x
                                      1,559.3 um       1,546.02 um
Die                                   -                3,106.56 x
                                                       1,551.06 um
Top utilization                       53.0%            53.0%
====================================  ===============  ===============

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
facing bank rows (two collars take 37.6 um at 53%, section 5), a 40 um
band A over the partitions and 45 um streets between bank columns. The
synthesis column is that of commit 7a93d34, whose die was 19 um narrower.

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
full-height column holds ten banks and two columns of three stand over the
partitions.

The full-height column is put midway between the two pairs rather than at
an edge. The lanes and the read return then split between two streets of
equal width, and clk and rst_n enter at the foot of the centre. The two
north columns stand at the die's edges. The free corridors over the pairs
then lie beside the centre column, so that the frame control, the
configuration registers, the downlink FIFO and the result queues that the
placer puts there are close to the centre band. With the corridors at the
die's edges their wires ran the length of band A and over the partitions,
and global routing overflowed a fifth more.

3.2 Regions
-----------

The following table gives the regions from south to north, with the
figures of the synthesis above.

=======================  =====================  ==================================
Region                   Size (um)              Content
=======================  =====================  ==================================
South margin             3.78, below the core   ADC wires from the pins to the
                                                partitions
Partitions               543.84 x 1,081.08      ``u_chan0`` to ``u_chan3`` on the
                                                core's south edge, abutting in
                                                pairs, each carrying a quarter
                                                of the bus
Streets                  72.96 (west),          crossing wires of the centre
                         73.76 (east)           column, repair buffers
Centre column, lower     3 facing pairs,        banks 0 to 5 with their collars
                         bands of 60.48
Centre band              117.32                 bank 6 and 7 collars, queue
                                                heads, arbiters, crossbar, drain
Band A                   60.48                  queues, row 1 collars
North rows 1 and 2       241.34                 banks 12, 7, 13 (row 1) and
                                                10, 8, 14 (row 2), one row apart
Band C                   41.58                  collars of rows 2 and 3
North row 3              118.78                 banks 11, 9, 15 at the north
                                                edge of the core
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

Banks 2j and 2j+1 share a band wherever the column allows it, so each MBIST
pair has its collars side by side. The bank slots are a table in
``macros.tcl``.

3.3 Orientation and halos
-------------------------

A bank in R0 has its pins on its south edge, and in MX on its north edge.
Every bank is turned so that its pin edge faces its band, and banks stand
back to back elsewhere, one row (3.78 um, ``BANK_GAP``) apart, since
their wells reach their outlines and need 1.8 um of p-well between them
(NW.b1). Partitions stand with their ADC pins south, ``u_chan1`` and
``u_chan3`` in R0 and ``u_chan0`` and ``u_chan2`` mirrored (MY), so that
the bus pins near each partition's east edge lie under the west edge
gap, the west corridor, the east corridor and the east edge gap. Rows are
cut 1 um around every macro, which is the halo that the floorplan check
holds. A bank's wells and buried n-layer reach its outline, and the kit
asks up to 3.2 um of p-well between them and the wells of another net
(NBL.c), so placement blockages keep cells 3.5 um from every bank
(``BANK_HALO``). With 1 um the top's first sign-off run found 4,585 NW.b1,
261 NBL.d and 64 NBL.c faults along the banks (``runs/rxfe_signoff_1.rst``).

The streets beside the lower centre column (banks 0 to 6) carry soft
placement blockages up to the top of bank 6, so that global placement puts
no logic there. Repair buffers may still stand in them, and the lane trees
into the lower bands need them. Each lower centre band is an exclusive
region that holds only the collars of its two banks
(``flow/rxfe/regions.tcl``). Without the region the placer put result queue,
bus and crossbar cells there, about 20,000 um2 in all, whose wires then ran
up the streets. A repair buffer whose loads all lie in one band joins the
band's region before legalization (``flow/common/place.tcl``), so the reset
and scan enable trees reach the collars from inside the band. Left outside,
their last buffers drove the band's whole width, and the reset recovery into
the collars missed by up to 2.28 ns. The fences are released at the end of
placement. Kept, they put the clock tree and hold buffers of a band's
collars into the streets beside it, and the top overflowed 13,394 tracks
after the tree against 5,233 with them released. Synthesis buffers are
removed before placement, except those at ports, because their trees
joined lane loads of collars in different bands (``runs/rxfe_route_2.rst``).

The lane select of each north bank is an exclusive region in the corridor
on the side of its collar, at the height of the collar's band: banks 8,
10 and 11 in the west corridor and 9, 14 and 15 in the east one at band
C, and banks 12 and 13 at band A. The regions span the corridor's width
and are at least six rows tall. Left free, the placer drew the selects of
banks 8 and 9 into band C over the centre column, and the four lanes then
climbed over banks 7 and 8. Held at the ends of the centre band, their
lanes and outputs crossed banks 6 and 7 instead, and the top overflowed
4,647 and 5,571 tracks against 2,983 and 2,900 with the selects in the
corridors (``runs/rxfe_route_3.rst``). These fences are released after
placement too.

3.4 Partition outline
---------------------

The partition flow gives an outline of 543.84 x 1,081.08 um with an aspect
of 100:200 (width to height) for its core. After each synthesis
``macros.tcl`` also reports the outline of the same area that leaves band A
and the streets equal margins over their minimums (540.06 x 1,088.64 um,
22.92 um each, at commit 0c0a56b). The aspect is set wider than that,
because the streets no longer carry the bus and band A is where the top's
global route overflows (section 4). With the plan's 785:880 the two pairs and the centre column need
3,724 um before the streets, against a die 3,085 um wide, and the floorplan
stops with an error.

4 Cut Budget
============

4.1 Supply
----------

Vertical wires use Metal2 and Metal4 at 0.48 um pitch and horizontal wires
Metal3 and Metal5 at 0.42 um pitch. The budget counts 35% of Metal2 and
Metal3, which carry the pin access of every cell, and 85% of Metal4 and
Metal5, and loses 4% of the vertical tracks to the via stacks of the
TopMetal1 straps. A gap between macros then gives 2.40 vertical tracks per
um and 2.86 horizontal tracks per um. Over a bank or a partition only
Metal5 is open, east-west, between the block's straps, 1.72 tracks per um
over a bank and 1.91 over a partition. These tracks are reached only from
a street, a corridor or an edge gap at the same height.

4.2 Demand
----------

The budget is computed by ``flow/rxfe/cut_budget.py`` in the floorplan
stage, from the floorplan's netlist and the placed macros and pins. Every
cell belongs to a placement group, placed at the point given in the
following table.

================================================  ==========================================
Group                                             Point
================================================  ==========================================
Result queue of partition p                       band A over the partition's result pins
Collars of banks 0 to 5, lane selects of banks    centre of their fence
8 to 15
Collars of banks 6 to 15                          13 um from the bank's pin edge, in its band
Arbiters, crossbar, drain, frame controller,      centre of the centre band
configuration registers, status
Downlink, FIFO, TAP, MBIST controller and their   east corridor at the height of band C
crossings
First stage of bus bit i                          pin ``txp_in[i]``
Core reset synchronizers                          pin ``clk``
Downlink and JTAG reset synchronizers             east die edge at band C
Unnamed logic                                     the group of most of its neighbours
================================================  ==========================================

Each net that joins more than one point is routed over a grid of the free
space and of Metal5 over the blocks, in cells of at most 40 um, as a tree
from its first point. Nets with the same points are routed in bundles of
16. The routing is repeated four times, and each time the cost of a grid
edge rises with its use above 70% and with its history, so that wires
leave a full band for a longer way round where one exists. A cut is a line
across a channel or a block. Its demand is the number of nets whose routes
cross it, and a cut measured at several heights or places is reported where
it is fullest.

4.3 Result
----------

The following table gives the budget of the floorplan at commit 0c0a56b.

===================================  ========  ======  =====  ======
Cut                                  Span um   Tracks  Nets   Use
===================================  ========  ======  =====  ======
west street                             72.96     175    154   87.9%
east street                             73.76     177    153   86.4%
Metal5 over the lower centre column    118.78     204     20    9.8%
west edge gap                           60.00     144    171  118.8%
west corridor                          316.16     759    668   88.0%
east corridor                          316.96     761    674   88.6%
east edge gap                           60.00     144    159  110.4%
Metal5 over the west column            118.78     204    152   74.5%
Metal5 over the centre column          118.78     204    194   95.1%
Metal5 over the east column            118.78     204    142   69.6%
band A at the west column               60.48     173    211  122.1%
band A at the pair boundary west        60.48     173    220  127.3%
band A at the west corridor             60.48     173    177  102.4%
band A at the west street               60.48     173    265  153.4%
band A at the east street               60.48     173    270  156.2%
band A at the east corridor             60.48     173    161   93.2%
band A at the pair boundary east        60.48     173    196  113.4%
band A at the east column               60.48     173    168   97.2%
centre band west mouth                 117.32     335    601  179.3%
centre band east mouth                 117.32     335    631  188.2%
band C at the west column               41.58     119    102   85.9%
band C at the centre column west        41.58     119    185  155.7%
band C at the centre column east        41.58     119    199  167.5%
band C at the east column               41.58     119    108   90.9%
Metal5 over each partition            1081.08    2072      0    0.0%
===================================  ========  ======  =====  ======

Every cut may take 70% of its tracks (``CUT_LIMIT``). The floorplan stops
with an error where a cut exceeds that, unless the cut is listed in
``CUT_BUDGET_OPEN`` with its measured use, and it stops where a listed cut
grows past its figure. Twenty-two cuts are open. This arrangement does not
meet the budget, and no setting of its heights and widths does. The hub of
the top (queue heads, arbiters, crossbar and drain) sits in the centre band
between banks 6 and 7, whose only openings are its two mouths of 117 um.
Everything between the hub and the partitions, the corridors and the lower
banks passes them, about 600 nets each against 335 tracks. The bands and
corridors that feed the mouths are over for the same reason. The bus, which
took 64 tracks of each street, goes through the partitions, and the width
it left in the streets went to band A (section 3.4).

The global route after the clock tree follows the same pattern: its
overflow lies at the mouths, along band A and where band C meets the
corridors, and none lies in the streets. The following table gives the
overflow at three placer seeds (``runs/rxfe_route_4.rst``).

================================================  ==========================
Arrangement                                       Overflow (tracks), seeds
                                                  1, 2, 3
================================================  ==========================
Bus in the streets, band A 41.58 um               2,615 (seed 1 only)
Bus in the partitions, band A 41.58 um            3,599, 4,334, 3,152
Bus in the partitions, band A 60.48 um, edge      1,231, 2,339, 1,136
gaps 60 um
Six banks turned in three facing pairs in the     1,000, 741, 1,135
gap, one at its foot, the hub at its head
The same with two banks at the foot and the       1,059, 988, 596
centre slot of row 1 left to the hub
The same with the drain's read OR fenced beside    189, 152, 104
the drain
================================================  ==========================

The turned banks were tried to global route only, on a branch with the
cut budget off (``runs/rxfe_route_5.rst``). Their vertical channels route
well and the corridors and band A lose most of their overflow, but the
hub's cells spill into the corridors, whose wires reach it only beside
bank 7, and band C over the centre column stays as full, so 7% of the die
still asks more than detailed routing can fill. With the hub opened to
band C the hub clears, but its overflow moves into the channels, which
then carry the lanes of bank 7 and of the two foot banks, and band C at
the east end of the centre column stays the fullest place. That end was
filled by the drain's read OR, whose 192 cells no group held. Fenced
beside the drain, it leaves no gcell edge short of free tracks at three
seeds; in the three columns the same fence loads the centre band's east
mouth and raises the overflow. None of the turned arrangements is taken
yet: they need the cut budget given their cuts and a drop and EM analysis
of the turned banks' grid.

5 Bands
=======

A collar holds 10,812 um2 of cells on average with scan flops, which takes
26.0 um of a 784.48 um bank edge at 53%. The lower centre bands are derived
from this area by ``macros.tcl``: two collars at 53% and the two bank halos
of 3.5 um come to 59.0 um, rounded up to 16 rows (60.48 um). The following
table gives the band heights against the collars they hold.

=====================  ========  =======  =================  ===========================
Band                   Height    Collars  Collars at 53%     Rest of the band
                       (um)               (um)
=====================  ========  =======  =================  ===========================
Lower centre bands     60.48     2        52.0               none (fenced)
Centre band            121.10    2        52.0               queue heads, arbiters,
                                                             crossbar, drain
Band A                 41.58     1        26.0               queues, partition pins
Band C                 41.58     2        52.0               none
=====================  ========  =======  =================  ===========================

Bands A and C share the 87 um that the partitions and the three north bank
rows leave of the core height. At 30.24 um band C held its two collars at
104% of its rows, and its collars spilled into band A and the corridors.
With the lanes of its banks selected in the corridors, band C holds its two
collars at about 80% of the rows inside the halos at 41.58 um (``BAND_C``),
and band A gets the same height for the partitions' traffic beside its
one collar. The lower centre bands take their height from the collars, and
the centre band keeps the rest of the centre column, 121.10 um.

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
South  clk, rst_n                                     foot of the west street
North  txp_in[32p+31:32p]                             over the txp_in pins of
                                                      partition p, in their order
East   out_*                                          band A
East   dl_*, tck, trst_n, tms, tdi, tdo               band C
West   test_mode, scan_en, scan_in                    band A
West   scan_out                                       band C
=====  =============================================  ==============================

Below the partition top both side edges are partition walls, so side pins
stand at the heights of band A and band C, in the gaps beside the north
columns. Every port but the ADC inputs and the bus outputs gets a buffer
of its own at placement. An ADC port feeds one partition pin 3.78 um above
it, and a bus output is driven by one 3.78 um above it. No row lies under
the partitions, so an ADC port's buffer stood in a street foot up to 700 um
away, and these nets are kept without one. Vertical pins are on Metal2 and Metal4 and horizontal pins on Metal3.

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
Metal5      east-west  3.0       39.2       across each bank's Metal4 supply
                                            pins, three pairs a bank
TopMetal1   north-     10.0      60.0       over bands, streets and banks,
            south                           not over the partitions
TopMetal1   north-     2.0       -          in a street that the pattern
            south                           leaves without a supply
TopMetal1   north-     10.0      30.0       on each TopMetal1 supply pin of
            south                           a partition, as long as the pin
TopMetal2   east-west  10.0      60.0       everywhere, over the partitions
                                            too
==========  =========  ========  =========  ==================================

Rails join TopMetal1 through via stacks two cuts wide, so a strap closes
only about 1.2 um of vertical tracks at each row. VDD!, VDDARRAY! and VSS!
of the banks join VDD and VSS. Each bank gets its own grid of Metal5
straps with vias down to its Metal4 pins and up to TopMetal1. Each
partition gets a grid with TopVia2 only, from the top's TopMetal2 straps
to its TopMetal1 supply pins.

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
pattern strap that comes that close to a partition. A street that is then
left without a full strap of a supply gets a 2 um strap of it, 6 um or more from the partition edges and 2 um clear of the pattern
straps that remain. Without the halo a pattern strap 0.84 um from
``u_chan3`` was dropped together with the gap strap beside it, and the grid
builder removed every row of the east channel of an earlier floorplan.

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
under 10 mA against 60 mA. A 2 um street strap feeds only rows of its
street, under 1 mA.

8 Margins
=========

The following table gives the margins of the arrangement at commit 0c0a56b.

=====================  ==========  ==========  ==========
Figure                 Size (um)   Minimum     Margin
                                   (um)        (um)
=====================  ==========  ==========  ==========
Band A                 60.48       30          30.48
Streets (narrower)     72.96       58          14.96
=====================  ==========  ==========  ==========

For each 1% of top cell area the die width moves by about 2.9 um and its
height by about 1.5 um, and band A moves in whole rows. The scripts stop
with an error when band A or a street falls under its minimum, and the cut
budget stops the floorplan where a cut grows (section 4.3).

Routing of the top does not close. With the bus in the partitions and
band A at 60.48 um the top overflows by 1,136 to 2,339 tracks after its
clock tree at three placer seeds, against 2,615 at commit 6aec2db and
17,299 at commit 9646ae5. The overflow lies at the centre band's mouths,
along band A and where band C meets the corridors, which the cut budget
finds over by up to 188% (``runs/rxfe_route_4.rst``).
