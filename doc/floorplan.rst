.. =====================================================================
.. floorplan.rst : rxfe outline, arrangement, budgets and power grid
.. =====================================================================

===============
rxfe Floorplan
===============

1 Floorplan
===========

The die of rxfe is a 2:1 rectangle sized from the measured cell areas. The
four channel partitions stand on the south edge in two pairs, ``u_chan0``
and ``u_chan1`` at the west end and ``u_chan2`` and ``u_chan3`` at the east
end, with a 26 um channel inside each pair. The 16 banks stand in three
columns. A centre column of ten banks runs the full height midway between
the pairs, and a column of three banks stands over each pair at the die's
west and east edges. Two equal streets flank the centre column and carry
the vertical wires past its lower banks. Band A runs across the die over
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
2327bb7, in which each collar selects and registers its own write and the
read return is chained down each bank column.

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
Partition cells                       16,000           16,227
Partition cell area (scan flops)      400,000 um2      332,440 um2
Partition outline                     689,655 um2      585,963 um2
Top cells                             13,000           18,927
Top cell area (scan flops)            325,000 um2      518,597 um2
Top free area at 53%                  613,208 um2      978,485 um2
Bank outlines (16)                    1,490,889 um2    1,490,889 um2
Core area                             4.863 mm2        4.813 mm2
Core                                  3,118.6 x        3,105.60 x
                                      1,559.3 um       1,549.80 um
Die                                   -                3,105.60 x
                                                       1,554.84 um
Top utilization                       53.0%            53.0%
====================================  ===============  ===============

The measured partition is 17% smaller than the estimate and the measured top
60% larger, so the free area beside the macros grows from 12.6% to 20.3% of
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
South margin             3.78, below the core   ADC and txp_out wires from the
                                                pins to the partitions and
                                                channels
Partitions               530.88 x 1,103.76      ``u_chan0`` to ``u_chan3`` on the
                                                core's south edge, channels of
                                                26.00
Streets                  72.40 (west),          crossing wires of the centre
                         73.20 (east)           column, repair buffers
Centre column, lower     3 facing pairs,        banks 0 to 5 with their collars
                         bands of 64.26
Centre band              105.98                 bank 6 and 7 collars, queue
                                                heads, arbiters, crossbar, drain
Band A                   37.80                  queues, row 1 collars, bus jog
North rows 1 and 2       241.34                 banks 12, 7, 13 (row 1) and
                                                10, 8, 14 (row 2), one row apart
Band C                   45.36                  collars of rows 2 and 3
North row 3              118.78                 banks 11, 9, 15 at the north
                                                edge of the core
Corridors                375.68 (west),         txp_in, first bus stage, frame
                         376.48 (east)          control, configuration,
                                                downlink, queues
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
(NW.b1). Partitions stand in R0, ADC pins south. Rows are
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
joined lane loads of collars in different bands (``runs/rxfe_route_2.rst``). The partition channels stay open. With
hard blockages over them the second bus stage settled in the lower centre
bands and its wires crossed the partitions. With soft ones, or with the
channel fenced for the bus output stage, the queues left the channels for
the centre band and the streets, which routed worse
(``runs/rxfe_place_4.rst``, ``runs/rxfe_place_5.rst``).

3.4 Partition outline
---------------------

The partition flow gives an outline of 530.88 x 1,103.76 um with an aspect
of 100:209 (width to height) for its core. After each synthesis
``macros.tcl`` also reports the outline of the same area that leaves band A
and the streets equal margins over their minimums (532.14 x 1,101.15 um,
11.97 um each, at commit ab3f3e6), which is the aspect to give the partition
flow. With the plan's 785:880 the two pairs and the centre column need
3,724 um before the streets, against a die 3,085 um wide, and the floorplan
stops with an error.

4 Track Budget
==============

Vertical wires use Metal2 and Metal4 at 0.48 um pitch, 2.08 tracks per um
on each layer. The budget counts 35% of Metal2, which carries the pin
access of every cell, and 85% of Metal4, so a gap between macros gives 2.5
usable vertical tracks per um. Global routing itself holds back only 5% of
every layer (section 8). The lower seven banks of the centre
column (0 to 6) stand beside the partitions and are reached only through
the streets, since Metal5 runs east-west over the banks. The north banks
are reached through bands A and C and the corridors, and the bus through
the corridors and the partition channels.

Each collar selects and registers its own write from four broadcast lanes,
and the read return is chained from collar to collar down the column, so
one 64-bit hop of the chain crosses each bank pair. The streets' budget
counts the signals between the lower column and the rest of the top: the
four lanes (4 x 41), the write valid and lane number of its seven banks
(7 x 3), one hop of the read return (64), the read request (13), the BIST
controls (17) and fail flags (7), and clock, resets, scan enable and one
scan chain (4), 290 in all. Split over two streets that is 145 signals
each, which needs 58 um (``STREET_MIN``).

The following table gives the budget of every vertical path.

===========================  =======  ======  ========================  =======  =====
Path                         Width    Usable  Signals                   Count    Use
                             (um)     tracks
===========================  =======  ======  ========================  =======  =====
Street (each)                72.40    180     half of the 290 above     145      81%
Partition channel (each)     26.00    61      txp_out half (64)         64       105%
Corridor (each)              375.68   940     txp_in half (64), pins    < 150    < 16%
===========================  =======  ======  ========================  =======  =====

The channel's usable tracks exclude the via stacks of its two 2 um
straps. A channel of 26 um is too narrow for its half of the bus at these
shares and needs 28 um, within the limit of 30 um. Channels of 30 um were
placed and routed with three seeds of the placer and overflowed more than
those of 26 um at each seed, 61,386 against 55,980 tracks on average,
because each street then loses 4 um and the streets are shorter of tracks
than the channels. The channels therefore stay at 26 um.

In the placements of ``runs/rxfe_place_5.rst`` the route guides cross the
streets between y = 550 um and y = 1,000 um with 397 to 526 nets, against
the 362 usable tracks of both streets and the 290 signals of the budget.
The lanes take up to 221 of them, because buffer trees split a lane bit over
both streets, and the read return hop takes 64 to 73.

A lane is 41 bits: word (8), half and data (32), with the valid bit and
lane number registered beside each arbiter. The bus enters over the
corridors, 64 bits in each, takes its first stage there, jogs along band A
to the partition channel of its pair and leaves through the south margin,
so it needs no street. Some placements still take up to about 20 of its
bits down a street.

Horizontal wires use Metal3 and Metal5 at 0.42 um pitch, 2.38 tracks per
um on each layer. The partition's abstract blocks Metal1 to Metal4 over the
whole partition and gives its Metal5 grid straps (2 um at 37.8 um) exactly,
so the top may route east-west between them. These tracks are reached only
from a channel or street at the same height, since no vertical layer is
open over a partition. The same holds over the banks, whose Metal4
supply pins fill the gaps in their Metal4 obstructions. At commit b8eb499
band A gave 198 tracks at 41.58 um and band C 216 at 45.36 um. The global
route of
``runs/rxfe_route_2.rst`` takes 740 nets east-west over the west column,
and the 338 that find no room in the bands ride Metal5 over the
partitions and banks, which they can reach only by vertical legs over the
blocks. The north columns need about twice the east-west tracks that their
bands give, and this is the open fault of this floorplan.

5 Bands and Channels
====================

A collar holds about 475 cells, 11,583 um2 with scan flops, which takes
27.9 um of a 784.48 um bank edge at 53%. The lower centre bands are derived
from this area by ``macros.tcl``: two collars at 53% and the two bank halos
of 3.5 um come to 62.7 um, rounded up to 17 rows (64.26 um). The following
table gives the band heights against the collars they hold.

=====================  ========  =======  =================  ===========================
Band                   Height    Collars  Collars at 53%     Rest of the band
                       (um)               (um)
=====================  ========  =======  =================  ===========================
Lower centre bands     64.26     2        55.7               none (fenced)
Centre band            105.98    2        55.7               queue heads, arbiters,
                                                             crossbar, drain
Band A                 37.80     1        27.9               queues, partition pins,
                                                             bus jog
Band C                 45.36     2        55.7               none
=====================  ========  =======  =================  ===========================

Bands A and C share the 87 um that the partitions and the three north bank
rows leave of the core height. At 30.24 um band C held its two collars at
104% of its rows, and its collars spilled into band A and the corridors.
It now takes 45.36 um (``BAND_C``), which holds them at 68%, and band A
keeps 37.80 um once bank rows 1 and 2 stand one row apart. Of the band C
heights tried, 45.36 um overflowed least (``runs/rxfe_route_2.rst``). The lower centre bands take their height
from the centre band, which keeps 105.98 um.

The partition channels are 26 um wide, under the limit of 30 um, and carry
the bus and the TopMetal1 straps that feed the rows in them. The placer
also puts result queue cells in the channels' rows, which takes about 40
more nets down each channel.

6 Pins
======

Pins are placed by ``pins.tcl`` from port patterns, against the placed
macros. The following table gives the edges.

=====  =============================================  ==========================
Edge   Ports                                          Place
=====  =============================================  ==========================
South  adc0 to adc3 (data and sync)                   under the adc\_ pins of each
                                                      partition, 20 um either side
South  txp_out[63:0], txp_out[127:64]                 under the west and east
                                                      partition channels
South  clk, rst_n                                     foot of the west street
North  txp_in[63:0], txp_in[127:64]                   middle 200 um of the west
                                                      and east corridors
East   out_*                                          band A
East   dl_*, tck, trst_n, tms, tdi, tdo               band C
West   test_mode, scan_en, scan_in                    band A
West   scan_out                                       band C
=====  =============================================  ==========================

Below the partition top both side edges are partition walls, and above it
the north columns stand against them, so side pins face band A and band C
only. Vertical pins are on Metal2 and Metal4 and horizontal pins on Metal3.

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
TopMetal1   north-     2.0       -          in a channel or street that the
            south                           pattern leaves without a supply
TopMetal2   east-west  10.0      60.0       everywhere, over the partitions
                                            too
==========  =========  ========  =========  ==================================

Rails join TopMetal1 through via stacks two cuts wide, so a strap closes
only about 1.2 um of vertical tracks at each row. VDD!, VDDARRAY! and VSS!
of the banks join VDD and VSS. Each bank gets its own grid of Metal5
straps with vias down to its Metal4 pins and up to TopMetal1. Each
partition gets a grid with TopVia2 only, from the top's TopMetal2 straps
to its TopMetal1 supply pins.

The TopMetal1 pattern alternates between the supplies every 30 um. A
channel of 26 um that held one 10 um pattern strap had no room left for a
strap of the other supply, which stopped the floorplan. The pattern's
offset is therefore derived by ``pdn.tcl``: it is taken in the middle of
the widest range of phases that keeps every pattern strap out of both
channels (22.8 um, with a range of 8.1 um, at commit 2327bb7), and each
channel takes one 2 um strap of each supply.

The partition grid has the rows' halo of 1 um, which cuts every TopMetal1
pattern strap that comes that close to a partition. A channel or street
that is then left without a full strap of a supply gets a 2 um strap of
it, 6 um or more from the partition edges and 2 um clear of the pattern
straps that remain. Without the halo a pattern strap 0.84 um from
``u_chan3`` was dropped together with the gap strap beside it, and the grid
builder removed every row of the east channel.

7.2 Taps
--------

Each rail has six taps on TopMetal2, 30 um long, on its southmost and
northmost straps at one sixth, one half and five sixths of the width.
They are the only supply pins of the top, so the sign-off IR check feeds
the grid at these points alone.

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
under 10 mA against 60 mA. The 2 um channel straps feed only the rows of
one channel, under 1 mA.

8 Margins
=========

The following table gives the margins of the arrangement at commit 58840f6.

=====================  ==========  ==========  ==========
Figure                 Size (um)   Minimum     Margin
                                   (um)        (um)
=====================  ==========  ==========  ==========
Band A                 37.80       30          7.80
Streets (narrower)     72.40       58          14.40
Partition channels     26.00       -           4.00 under
                                               the limit
=====================  ==========  ==========  ==========

For each 1% of top cell area the die width moves by about 2.9 um and its
height by about 1.5 um, and band A moves in whole rows. The scripts stop
with an error when band A or a street falls under its minimum. The
partition aspect is then chosen again so that both margins are positive,
and where no aspect gives that, the arrangement must change.

Routing of the top does not close. With synthesis buffers removed, the
fences released after placement, band C at 45.36 um and the banks clocked
ahead of their collars, the top overflows by 4,847 tracks after its clock
tree, against 17,299 at commit 9646ae5. The lower centre column and its
streets are then nearly clear, and the overflow lies over the north banks,
the partitions' upper parts and bands A and C, where the east-west wires
of the north columns need about twice the tracks of their bands (section
4). The detailed router still diverges after its first pass, which leaves
56,644 violations, mostly Metal5 shorts of vertical legs over the north
banks and partitions (``runs/rxfe_route_2.rst``). The north columns
therefore need more band height, fewer wires to their collars, or banks
nearer the drain.
