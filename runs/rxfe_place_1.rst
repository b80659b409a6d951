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
described there. The final figures are from commit 7a93d34.

2 Results
=========

Global routing fails on every variant. The following table gives the
congestion of the committed floorplan.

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

Three causes were separated by the variants in the following table, each
routed on its own global placement.

===================================================  ===========  ==========
Variant                                              Overflow     Wire
                                                     (tracks)     length (m)
===================================================  ===========  ==========
Lower centre bands of 45 um (4443945)                104,334      5.44
Same, placement driven by routability                103,444      5.46
Same, drain and control held in the east corridor    223,160      6.58
Lower centre bands of 57 um (7a93d34)                120,225      5.38
Committed floorplan (7a93d34)                        100,184      5.10
===================================================  ===========  ==========

The first three rows ran with the RTL of that hour, whose top had 473,217
um2 of scan cell area against 457,183 um2 later.

The drain, the TAP, the downlink FIFO and the frame controller settle in the
centre band, where about 1,850 nets must leave through about 1,000 tracks.
The drain's read mux takes 64 bits from each of the 16 collars, 1,024 nets,
and holding the drain at the east end doubled the overflow, so that fan-in
is what draws it to the centre. A read return chained through the collars
of each column would bring three 64-bit buses to the drain instead.

Each lower centre band holds two collars and must take about 350 signals
through its two side edges. A 45 um band gives about 300 tracks there. Wider
bands give more tracks but draw other logic in, and 57 um routed worse.

Repair added 16,021 buffers, 48% of the cell area, which filled the rows to
97% and lengthened the wires by 38%. Most of the overflow after placement
comes from there.

4 Decisions
===========

* The lower centre bands stay at 45 um and the rest of the centre column's
  height goes to the centre band.
* The read return is to be chained through the collars of each column, in
  bank order along the column, so that the drain sees one 64-bit bus per
  column. This is an RTL change to the collar and the drain.
* The top's repair is to be judged with its wire-length and crosstalk
  buffering reduced, since the top's long wires are lanes and returns with
  a whole cycle.
* The same-cycle write path is to be timed again after these, with the
  clock tree, before the floorplan is changed for it.

5 Not checked
=============

Detailed routing, the clock tree, hold and IR were not run. The partition
abstract has no placement, so paths into and out of the partitions are not
meaningful.
