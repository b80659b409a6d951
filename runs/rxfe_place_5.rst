.. =============================================================================
.. rxfe_place_5.rst : top global route trial, causes and fixes tried
.. =============================================================================

=====================
rxfe Placement, Run 5
=====================

1 Run
=====

The top was synthesized from the RTL of commit edb5845, placed and routed
globally with ``make rxfe.route_trial`` at 7.35 ns, 4 threads a run and at
most two runs side by side. The trial holds back 65% of Metal2, 50% of
Metal3 and 15% of Metal4 and Metal5, as in run 4. Every layout was placed
with the placer's seeds 1, 2 and 3 (``PLACE_SEED``), because the overflow of
one layout differed from the next by up to 14,000 tracks with the same
scripts. A change is judged here by its mean over the three seeds.

2 Causes and fixes
==================

2.1 Reset recovery into the fences
----------------------------------

The placed slack of the committed scripts depends on the seed, and its worst
path is always the core reset into a fenced lower centre band:

.. code-block:: text

   Startpoint: u_reset_core.second_stage$_DFF_PN0_
   Endpoint: gen_bank[5].u_collar/capture[30]$_DFF_PN0_ (recovery check)
        8    0.209    1.323    1.193    5.652 ^ load_slew4154/X (sg13g2_buf_1)
        6    0.194    1.226    1.136    6.787 ^ load_slew4151/X (sg13g2_buf_1)
                                    -0.523   slack (VIOLATED)

The buffers that repair adds join no group, so the last buffers of the reset
tree stood outside the exclusive region and each drove 0.2 pF across the
band. Repair buffers whose loads all lie in one group now join it, up the
tree, and legalization moves them in (commit 01aca72). About 300 buffers
join after design repair and 250 after timing repair. The fall to -2.15 ns
with 30 um channels in run 4 was this path, not the channel width.

2.2 Metal5 over the partitions
------------------------------

The partition's abstract blocked every layer up to TopMetal1 over the whole
partition, though the partition routes only to Metal4 and has only its grid
straps (2 um at 37.8 um) on Metal5. Metal5 is now written with its exact
shapes (commit c088bf7), which raised the top's Metal5 capacity from 579,960
to 1,096,178 gcell tracks. The horizontal overflow over the partitions fell
from 2,321 to about 150, but the total did not change, because these tracks
can be reached only from a channel or street at the same height. No
vertical layer is open over a partition.

2.3 Partition channels of 30 um
-------------------------------

With both fixes, 30 um channels overflow more than 26 um channels at every
seed (section 3). The channel's own overflow falls, but each street loses
4 um and the streets overflow more than the channels gain. The 45,453
tracks of run 4 were a favourable placement. The channels stay at 26 um.

3 Results
=========

The following table gives the trials over the three seeds. Slack is the
worst setup slack at the slow corner, placed and at global route.

=====================================  =======================  ======  ====================  =====================
Layout                                 Overflow (seeds 1 to 3)  Mean    WNS placed (ns)       WNS global route (ns)
=====================================  =======================  ======  ====================  =====================
Committed scripts (edb5845)            53,398 58,188 53,251     54,946  -0.158 -1.184 -2.277  -0.359 -0.062 -0.756
Fences joined, exact Metal5 (01aca72)  54,441 63,263 50,237     55,980  +1.035 +0.560 +0.526  +0.660 -0.140 +0.257
Same, 30 um channels                   57,087 65,924 61,148     61,386  -0.088 +0.831 +0.752  -0.312 +0.437 +0.022
Same, band C 37.80 um                  59,503 68,540 60,141     62,728  +0.503 +0.578 +0.540  -0.691 -0.422 -0.011
=====================================  =======================  ======  ====================  =====================

The floorplan check passes on seed 1 of the committed scripts at 57.64%
against 53% plus 6 points. The 30 um channels and the variants below ran on
the first form of the buffer fix, with a partition abstract placed before
it, on which the 26 um layout gave 49,807, 63,828 and 55,684 tracks (mean
56,440). The following variants were tried on top of the fixes and were
not kept.

==============================================================  ======================  ==========
Variant                                                         Overflow (seeds)        Mean
==============================================================  ======================  ==========
txp_in pins at the corridor end nearer each channel             54,067 67,003 55,442    58,837
Same, a street mouth buffer in each lower band for each net     60,221 53,047 61,524    58,264
Bus output stage fenced into the whole channel                  52,915                  -
Bus output stage fenced into the foot of the channel (359 um)   67,236                  -
Collars 6 and 7 fenced along their banks in the centre band     68,396 74,170           71,283
Placement driven by routes, with the layer shares               54,835 67,223           61,029
Placement density 0.58 instead of 0.64                          65,346 62,008 53,256    60,203
==============================================================  ======================  ==========

The channel fence took its queue cells out, and the channel's overflow fell
from 7,913 to 5,195, but they moved to the streets, whose overflow rose from
5,284 to 9,940. The txp_in pins kept the bus out of the streets in one
placement, but in the others it had used them for fewer than ten bits.

4 Demand against tracks
=======================

The route guides of the committed scripts were cut across the crowded
places. The following table gives the nets that cross each cut over the
three seeds and the tracks that the trial allows there.

===================================================  ==========  ==============
Cut                                                  Nets        Usable tracks
===================================================  ==========  ==============
Both streets, y = 550 to 1,000 um                    397 to 526  362
West side of the centre band, x = 1,165 um           495 to 595  about 476
East side of the centre band, x = 1,940 um           523 to 650  about 476
Middle of a lower centre band, x = 1,552 um          181 to 218  about 190
===================================================  ==========  ==============

In one placement of the first form of the fix, 221 of the nets in the
streets at y = 800 um belong to the lanes and the write grants (164 lane
bits and 18 grants, split by buffer trees over both streets), 71 to the read
return hop and fail flags, 19 to the BIST controls and 12 to the read
request. At the east side of the centre band the lanes take 281 nets and the
collar chains and collar cells 216. In a lower band, each collar's write
register drives ``A_DIN[i]`` and ``A_DIN[i+32]``, about 390 um apart, so 64
write data nets run half the band's length.

Placement seed 1 was also routed with other shares held back:

================================================  ==========
Shares held back (Metal2, Metal3, Metal4-5)       Overflow
================================================  ==========
65%, 50%, 15% (the trial)                         54,441
60%, 15%, 15% (the partition's routing stage)     27,270
none                                              2,175
================================================  ==========

At the partition's shares seeds 2 and 3 gave 44,232 and 31,933 (mean
34,478 with seed 1). The wires fit the tracks that the die has, but not the
shares with which detailed routing was planned.

5 RTL change tried
==================

In a copy of the RTL in the build folder, each collar wrote bit i of its
sample to ``A_DIN[2i]`` and ``A_DIN[2i+1]``, with ``A_BM[2i+h]`` set for half
h, and the drain took the even bits for half 0 and the odd bits for half 1.
The BIST data is the same on every bit and is not affected. The nets at the
middle of the lower bands fell from 181 to 218 to 133 to 170, and the total
overflow was 63,018, 50,421 and 58,179 (mean 57,206), and 41,612, 32,403
and 29,587 (mean 34,534) at the partition's shares, which is not better
than the committed RTL. The copy was not simulated, and nothing of it is
committed.

6 Not checked
=============

Global routing does not close, so the clock tree, detailed routing and hold
were not run on the top. No detailed route was tried at the partition's
shares, so whether those shares hold at the top is open. The equivalence of
the top's placed netlist was not proved.
