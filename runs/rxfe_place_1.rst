.. =============================================================================
.. rxfe_place_1.rst : first placements and global routes of the top
.. =============================================================================

=====================
rxfe Placement, Run 1
=====================

1 Run
=====

The floorplans of rxfe Floorplan, Run 1 were taken through global placement,
scan stitching, repair and detailed placement with the flow's scripts at
7.35 ns, and then through global routing on Metal2 to Metal5 with 30% of
every layer held back, so that a routed edge at 100% is a street at 70% of
its tracks. Global routing ran both on the global placement, before any
repair, and on the detailed placement. The partition was the abstract
described there. The figures of section 2 are from commit 7a93d34, and the
last change, which dropped the soft blockages, is commit 71266dd.

2 Results
=========

Global routing fails on every variant. The following table gives the
congestion of the floorplan of commit 7a93d34, with soft blockages over the
streets and channels.

===========================  ==================  ===================
Figure                       Global placement    Detailed placement
===========================  ==================  ===================
Buffers from repair          -                   16,021
Placed cell area             457,183 um2         683,827 um2
Row use (detailed placer)    -                   96.9%
Wire length                  5.10 m              7.05 m
Metal2 demand                56.9%               97.3%
Metal3 demand                62.3%               81.4%
Metal4 demand                69.8%               115.0%
Metal5 demand                60.2%               70.1%
Overflow (tracks)            100,184             249,180
Die above 100%               29%                 50%
===========================  ==================  ===================

At global placement the router names the lower centre bands and the centre
band:

.. code-block:: text

   824 nets must cross the edge of the area from (1123.2, 676.8) to
   (1893.6, 734.4) um, but at these settings the router counts 303 tracks
   Tightest area (1368.0, 936.0) (1396.8, 964.8) um: 891% of what detailed
   routing can fill

The placed design misses 7.35 ns by 9.27 ns at ``gen_bank[6]`` ``A_DIN``,
the same-cycle path from the queue heads through the arbiters and the write
lane into the bank, and the floorplan check fails on utilization (79.25%
against 53% plus 6 points) because of the repair buffers.

3 Diagnosis
===========

The variants in the following table were each routed on their own global
placement.

===================================================  ===========  ==========
Variant                                              Overflow     Wire
                                                     (tracks)     length (m)
===================================================  ===========  ==========
Lower centre bands of 45 um (4443945)                104,334      5.44
Same, placement driven by routability                103,444      5.46
Same, drain and control held in the east corridor    223,160      6.58
Lower centre bands of 57 um (7a93d34)                120,225      5.38
Committed floorplan (7a93d34)                        100,184      5.10
Committed floorplan, RTL of 17:20                    99,419       5.09
Same RTL, read return chained by column              106,266      5.28
Same RTL, soft blockage in the channels only         100,437      5.25
Same RTL, no soft blockage (71266dd)                 85,478       5.08
Same, halos of 1 um instead of 2                     79,001       4.85
===================================================  ===========  ==========

The first three rows ran with the RTL of that hour, whose top had 473,217
um2 of scan cell area against 457,183 um2 later. The chained read return
was an RTL change made in the build folder only, which ORs the read data
of each column in bank order and hands the drain four 64-bit buses.

The drain, the TAP, the downlink FIFO and the frame controller settle in the
centre band, and about 1,750 nets must leave it through about 1,000 tracks.
The worst gcells lie over bank 6, just under the centre band, where wires
that find the streets full cross the bank. Holding the drain and control
logic at the east end doubled the overflow, and chaining the read return
by column did not lower it, so no single bus draws the logic there. The
centre band is where the lanes, the queue heads, the read return and the
control meet, and its edges are the streets and band A.

Each lower centre band holds two collars and must take about 350 signals
through its two side edges. A 45 um band gives about 300 tracks there. Wider
bands give more tracks but draw other logic in, and 57 um routed worse.

Repair added 16,021 buffers, 48% of the cell area, which filled the rows to
97% and lengthened the wires by 38%. Most of the overflow after placement
comes from there. Of the buffers, 8,361 were added for slew, 2,325 for
wire length and 3,353 by timing repair.

Without the soft blockages the logic also uses the streets and channels,
the bands are less crowded and the worst gcell over bank 6 falls from 933%
to 440% of what detailed routing can fill. The following table compares the
placed top with and without them, on the same RTL and settings.

=========================  ===============  ===============  ===============
Figure                     Soft blockages   None (71266dd)   None, 1 um
                                                             halos
=========================  ===============  ===============  ===============
Buffers from repair        16,021           15,152           14,135
Placed cell area           683,827 um2      686,596 um2      693,442 um2
Worst setup slack          -9.270 ns        -4.717 ns        -6.968 ns
Total negative slack       -9,727 ns        -4,896 ns        -4,548 ns
Overflow (tracks)          249,180          183,424          159,629
Die above 100%             50%              45%              43%
Wire length                7.05 m           6.41 m           6.04 m
=========================  ===============  ===============  ===============

The worst setup end moves between runs (a bank address pin, then a BIST
fail flag that placement put far from its bank), and the total falls. The
placed top still fails the floorplan check on utilization (80.37% against
53% plus 6 points with 1 um halos).

The congestion report of the last configuration (1 um halos, no
blockages) was summed by region. The following table gives each region's
share of the reported overflow, vertical and horizontal together.

=========================  ==================  ===================
Region                     Global placement    Detailed placement
=========================  ==================  ===================
Lower centre column        27.6%               25.8%
Streets                    22.7%               24.8%
Band A                     14.0%               11.8%
North banks and band C     15.1%               18.4%
Centre band                11.2%               9.3%
Over the partitions        9.4%                9.7%
Channels, north corridors  0.1%                0.2%
=========================  ==================  ===================

The streets are short of vertical tracks, and the router takes the rest of
the crossing wires over the banks of the centre column and the partitions,
where no track is free. The channels and north corridors, which carry the
bus, are clear.

4 Decisions
===========

* The soft blockages are taken out of the streets and channels, and the
  halos are cut to 1 um (commit dd642b6).
* The lower centre bands stay at 45 um and the rest of the centre column's
  height goes to the centre band.
* The read return stays as it is, since chaining it gained nothing.
* The top's repair is to be judged with its slew and wire-length buffering
  reduced, since the top's long wires are lanes and returns that have a
  whole cycle, and the routing is to be judged again after that.
* The same-cycle write path is to be timed again after that, with the
  clock tree, before the floorplan is changed for it.
* With the top's cells at 53% of the free area, the top's own wiring needs
  more vertical tracks than the free area gives where the centre band meets
  the streets. If repair settings do not close the routing, the remaining
  choice is in the requirements (the top utilization) or in the RTL (a
  registered stage on the lanes), not in the arrangement.

5 Not checked
=============

Detailed routing, the clock tree, hold and IR were not run. The partition
abstract has no placement, so paths into and out of the partitions are not
meaningful.
