.. =============================================================================
.. rxfe_place_3.rst : floorplan changes for the top's global routing
.. =============================================================================

=====================
rxfe Placement, Run 3
=====================

1 Run
=====

The top was placed and routed globally (``flow/rxfe/global_route.tcl``, 30%
of every layer held back) after each floorplan change below, first on the
RTL of commit 0a97f67 and then on the registered write lanes of commit
ab3f3e6. The last run is commit 51af1dc with the partition of run 4. The
congestion report was summed by region, and the route guides were cut at
fixed lines to count the nets that cross each street, channel and band.
Every run used 4 threads.

2 East channel
==============

The placed top had no cell in the channel between ``u_chan2`` and
``u_chan3``. The grid builder had removed its rows:

.. code-block:: text

   [WARNING PDN-0253] Removing 295 slivers of rows that no strap of full width can reach, with 0 cells on them.

A TopMetal1 pattern strap 0.84 um from ``u_chan3`` was dropped, with the gap
strap of the same net beside it. The second stage of the east half of the
bus then sat in the east street (x about 1,956 um), and its 64 wires crossed
``u_chan2`` on Metal5 to reach their pins under the channel. The partition
grid now has the rows' halo, which cuts every pattern strap that close to a
partition, and the gap straps are placed clear of the straps that remain
(commits 77bf1e9 and 0edc170). The bus now uses both channels.

3 Arrangement
=============

With the registered lanes the top's cells grew from 455,670 um2 to
483,095 um2, and the die to 3,084.96 x 1,543.50 um. The overflow was then
spread over band A (20%), the partitions (18%), the lower centre banks
(14%), band C and the corridors (11%) and the channels (11%). The corridors
over the pairs held the frame control, the configuration registers, the
downlink FIFO and two result queues, about 5,000 cells whose wires ran the
length of band A and over the partitions to the centre band.

The north columns now stand at the die's edges, so that the corridors lie
beside the centre column, and the centre column stands midway between the
pairs, which makes both streets 62.3 um. The side pins moved into the band
A and band C spans of the side edges, which the north columns no longer
cover (commit 2065871). The first placement of this arrangement missed by
1.99 ns on ``scan_en`` into ``u_chan3``, a path that exists only at the
shift period, so ``scan_en`` got five core cycles in the layout constraints
(commit 8f52fff).

4 Results
=========

The runs are compared in the following table.

==========================  ===========  ===========  ===========  ===========
Figure                      East         Registered   Equal        North
                            channel      lanes        streets      columns at
                            rows                                   the edges
==========================  ===========  ===========  ===========  ===========
RTL                         0a97f67      ab3f3e6      ab3f3e6      ab3f3e6
WNS placed                  -0.365 ns    -0.052 ns    +0.067 ns    +0.521 ns
TNS placed                  -2.4 ns      -0.1 ns      0.0 ns       0.0 ns
WNS at global route         -0.987 ns    -0.458 ns    -1.239 ns    -0.447 ns
Overflow (tracks)           104,169      81,439       79,732       63,918
Die above 100%              29.9%        25.3%        21.2%        16.0%
Top cell area placed        531,739 um2  542,132 um2  -            549,531 um2
==========================  ===========  ===========  ===========  ===========

The last column is commit 51af1dc. Its floorplan check fails on utilization
alone (60.30% against 53% plus 6 points). The repair added 3,162 slew
buffers (29,000 um2), 2,724 timing buffers (26,800 um2), 1,044 tie cells
for the banks' BIST byte masks (7,600 um2) and 533 fanout buffers. The early
sign-off of the placed DEF passes its sdc, constrained and exceptions checks.

5 What still blocks routing
===========================

The following table gives the nets that cross each line in the last run,
against the tracks of Metal2 and Metal4 (streets, channels) or Metal3 and
Metal5 (band A) at the 70% that the budgets allow.

===============================  ======  =========  ===========
Line                             Nets    Tracks     70% of them
===============================  ======  =========  ===========
Streets at y = 300 um            326     521        365
Streets at y = 550 um            524     521        365
Streets at y = 800 um            559     521        365
Over the centre banks, y = 800   171     0          0
Channels at y = 800 um, each     105     108        76
Band A at x = 400 um             170     216        151
Band A at x = 1,000 um           140     216        151
===============================  ======  =========  ===========

At y = 800 um, beside bank 5, 730 nets must reach the six banks below,
and only the two streets carry vertical wires past them. Of these nets 269
are the outputs of the write and BIST select into the banks' pins, placed
beside the crossbar rather than at the banks, 138 run between synthesized
gates, most of them in the read return's OR tree of 16 x 64 bits, 85 come
from the collars' registers and the banks' outputs, 52 belong to queue
logic placed in the streets, 46 are the lanes and grants, 33 are drain
outputs and 13 are BIST controls. The west channel carries the 64-bit bus
and 41 nets of queue and crossbar logic placed in its rows.

The following were tried on the last arrangement and not kept:

=========================================================  ===========
Variant                                                    Overflow
=========================================================  ===========
Committed floorplan                                        63,918
Each lower collar's registers and select logic fenced      85,185
into its band
Placement density held to 20% in both channels             86,666
Placement density held to 40% in streets and channels      155,442
Committed floorplan, 15% of each layer held back           35,023
Committed floorplan, no layer held back                    16,527
=========================================================  ===========

With the select logic fenced at the banks the lanes took its place in the
streets, and the fences cost 2.0 ns of WNS. Even with every track free, the
top overflows. The demand into the lower centre column must fall by about
half, which the floorplan alone cannot do inside the derived outline. It
would fall to about 270 nets if each collar took the write select from the
four lanes itself (a register in the collar ties the select to its bank, at
one cycle of the 9-cycle latency bound) and the read return were chained
down each column, so that one 64-bit word leaves it. A column-wise OR
written in the RTL alone was tried and gave the same netlist, because
synthesis rebuilds the OR tree.

6 Not checked
=============

Detailed routing, the clock tree and hold were not run. The equivalence of
the top's placed netlist was not proved, since the partition is a black
box there.
