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
columns. A centre column of ten banks runs the full height between the
pairs, and a column of three banks stands over each pair. Two streets
flank the centre column and carry the vertical wires past the banks. Band
A runs across the die over the partitions and holds the result queues and
the collars of the lowest bank row. In the centre column it widens into
the centre band, which holds the queue heads, the arbiters, the crossbar
and the drain. Band C runs across the die between the two upper bank
rows.

The scripts that build it are ``flow/rxfe/floorplan.tcl`` (outline),
``macros.tcl`` (partitions, banks and halos), ``pins.tcl`` and
``pdn.tcl``, with their settings in ``flow/rxfe/settings.mk``. Every size
below is computed by these scripts from the netlist and the macro views.
The figures in this document come from a synthesis of the RTL at commit
7a93d34.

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
Partition cells                       16,000           16,204
Partition cell area (scan flops)      400,000 um2      331,874 um2
Partition outline                     689,655 um2      584,907 um2
Top cells                             13,000           17,834
Top cell area (scan flops)            325,000 um2      457,183 um2
Top free area at 53%                  613,208 um2      862,610 um2
Bank outlines (16)                    1,490,889 um2    1,490,889 um2
Core area                             4.863 mm2        4.693 mm2
Core                                  3,118.6 x        3,065.76 x
                                      1,559.3 um       1,530.90 um
Die                                   -                3,065.76 x
                                                       1,535.94 um
Top utilization                       53.0%            53.0%
====================================  ===============  ===============

The measured partition is 17% smaller than the estimate and the measured top
41% larger, so the free area beside the macros grows from 12.6% to 18.4% of
the core. The arrangement in section 3 fits the measured outline and not
the estimated one.

3 Arrangement
=============

3.1 Choice
----------

Banks block Metal1 to Metal4, so every bank row needs a collar band on its
pin edge and every crossing of the bank array needs a street. The following
arrangements were sized against both outlines with a 40 um band between
facing bank rows (two collars take 36.4 um at 53%, section 5), a 40 um
band A over the partitions and 45 um streets between bank columns.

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
partitions. The full-height column is put between two pairs of partitions
rather than at an edge. The lanes and the read return then split between
two streets, clk and rst_n enter at the foot of the centre, and the outer
north corridors stay free for the pass-through bus and the side pins.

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
Partitions               529.92 x 1,103.76      ``u_chan0`` to ``u_chan3`` on the
                                                core's south edge, channels of
                                                26.00
Streets                  34.00 (west),          crossing wires of the centre
                         75.60 (east)           column, repair buffers
Centre column, lower     3 facing pairs,        banks 0 to 5 with their collars
                         bands of 45.36
Centre band              174.02                 bank 6 and 7 collars, queue
                                                heads, arbiters, crossbar, drain
Band A                   37.80                  queues, row 1 collars, bus stage
North rows 1 and 2       237.56                 banks 12, 7, 13 (row 1) and
                                                10, 8, 14 (row 2), back to back
Band C                   30.24                  collars of rows 2 and 3
North row 3              118.78                 banks 11, 9, 15 at the north
                                                edge of the core
North corridors          301.36 wide            txp_in, first bus stage, side
                                                pins, output at the east end
=======================  =====================  ==================================

Banks 2j and 2j+1 share a band wherever the column allows it, so each MBIST
pair has its collars side by side. The bank slots are a table in
``macros.tcl``.

3.3 Orientation and halos
-------------------------

A bank in R0 has its pins on its south edge, and in MX on its north edge.
Every bank is turned so that its pin edge faces its band, and banks stand
back to back elsewhere. Partitions stand in R0, ADC pins south. Rows are
cut 1 um around every macro, which is the halo that the floorplan check
holds. The halos are the only keep-outs. Soft blockages over the streets
and channels were tried and dropped, because the logic that they kept out
crowded the bands and the placed top routed with a third more overflow.

3.4 Partition outline
---------------------

The top needs partitions 529.92 um wide and 1,103.76 um tall. The partition
flow gives this with an aspect of 100:209 (width to height) for its core.
After each synthesis ``macros.tcl`` also reports the outline of the same
area that leaves band A and the east street equal margins (530.71 x
1,102.12 um, 3.44 um each, at commit 7a93d34), which is the aspect to
give the partition flow.
With the plan's 785:880 the two pairs and the centre column need 3,724 um
before the streets, against a die 3,066 um wide, and the floorplan stops
with an error.

4 Track Budget
==============

Vertical wires use Metal2 and Metal4 at 0.48 um pitch, 4.17 tracks per um,
and a street is budgeted at no more than 70% of its tracks. The lower seven
banks of the centre column stand beside the partitions and are reached
only through the streets. The west street carries lanes 0 and 1, and the
east street carries lanes 2 and 3 with everything that comes from or goes
to the drain and the MBIST controller. The north banks, banks 7 to 9 and
the bus are reached through bands A and C and the north corridors.

The following table gives the budget of every vertical path.

===========================  =======  ======  ========================  =======  =====
Path                         Width    Tracks  Signals                   Count    Use
                             (um)
===========================  =======  ======  ========================  =======  =====
West street                  34.00    141     lanes 0 and 1 (2 x 47),   99       70%
                                              clk, reset, scan_en,
                                              one scan chain
East street                  75.60    315     lanes 2 and 3 (2 x 47),   200      63%
                                              read request 13, read
                                              return 64, BIST 17,
                                              BIST fail 7, clk, reset,
                                              scan_en, one scan chain
Partition channel (each)     26.00    108     txp_out half (64)         64       65%
North corridor (each)        301.36   1,255   txp_in half (64), pins    < 150    < 12%
===========================  =======  ======  ========================  =======  =====

A lane is 47 bits: valid, granted, bank (4), word (8), half and data (32).
The bus enters over the north corridors, 64 bits in each, takes its first
stage there, jogs along band A to the partition channel of its pair and
leaves through the south band, so it never uses a street.

Horizontal wires use Metal3 and Metal5 at 0.42 um pitch, 4.76 tracks per
um. Band A has 180 tracks at its 37.80 um, and Metal5 over the row 1 banks
adds about 220 once the bank straps are taken off. The lanes to the north
columns cross on Metal5 over the banks.

5 Bands and Channels
====================

A collar holds 71 flops and about 320 gates, 7,577 um2 with scan flops,
which takes 18.2 um of a 784.48 um bank edge at 53%. The following table
gives the band heights against the collars they hold.

=====================  ========  =======  =================  ===========================
Band                   Height    Collars  Collars at 53%     Rest of the band
                       (um)               (um)
=====================  ========  =======  =================  ===========================
Lower centre bands     45.36     2        36.4               collar wiring
Centre band            177.80    2        36.4               queue heads, arbiters,
                                                             crossbar, drain
Band A                 37.80     1        18.2               queues, partition pins,
                                                             bus jog
Band C                 30.24     2        36.4               none
=====================  ========  =======  =================  ===========================

Band C is the tightest of them, and the top utilization rule leaves it no
more height. Its two collars fill 64% of its area. The lower centre bands
are kept close to what their collars need, because wider bands draw the
central logic below the partition tops and its wires through the streets.

The partition channels are 26 um wide, under the limit of 30 um, and carry
the bus and the TopMetal1 straps that feed the rows in them. Two 2 um
straps and their via stacks take about 2.4 um of a channel's tracks, so the
bus uses 64 of the 98 tracks left, 65%.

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
North  txp_in[63:0], txp_in[127:64]                   over the west and east
                                                      north corridors
East   out_*, dl_*, tck, trst_n, tms, tdi, tdo        above the partition tops
West   test_mode, scan_en, scan_in, scan_out          above the partition tops
=====  =============================================  ==========================

Vertical pins are on Metal2 and Metal4 and horizontal pins on Metal3.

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

The arrangement fits with small margins. Band A is 1.8 um over its 36 um
minimum and the east street 6.6 um over its 69 um budget. For each 1% of
top cell area the die width moves by about 2.9 um and its height by about
1.5 um, and band A moves in whole rows, so a top cell area about 1% smaller
takes band A under its minimum. The scripts then stop with an error. The
partition aspect is chosen again so that both margins are positive, and
where no aspect gives that, the arrangement must change.

Global routing of the placed top does not close yet. The causes and the
changes that follow are recorded in ``runs/rxfe_place_1.rst``.
