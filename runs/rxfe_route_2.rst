.. =============================================================================
.. rxfe_route_2.rst : top routing, causes of overflow and changes tried
.. =============================================================================

===================
rxfe Routing, Run 2
===================

1 Run
=====

The top was taken from commit 9646ae5 through the clock tree and global
route (``make rxfe.global_route``) for each change below, with placer seed
1, 4 threads a run and at most two runs side by side. A change is judged by
the global overflow after the tree and the repair on global routes, and by
where that overflow lies. Each layout was placed with one seed only. Seeds
1, 2 and 3 of one set of scripts gave 8,587, 9,207 and 6,798 tracks, so a
difference below about 2,500 tracks is not a finding. The committed flow
of commit 0047699 was then routed in detail, filled, extracted and streamed
to GDS (section 5).

2 Causes
========

2.1 Synthesis buffer trees
--------------------------

Synthesis gave the top 1,608 buffers. It splits every broadcast lane and
control net into trees without knowing where the collars stand, so that one
buffer drove a lower centre collar and three collars of the west column at
once, and the lanes ran up and down both streets. The floorplan stage now
removes them (``flow/rxfe/regions.tcl``), and placement repair builds the
trees again from the placed loads. Buffers at ports stay: the first version
also removed the one between a tie cell and the scan outputs, which joined
``scan_out[16]`` to the constant input of many flops. The scan shift check
of the top failed on it (``SCAN SHIFT`` stopped at ``scan_out[16]``) and
passes since commit f94adbf.

2.2 Buffers outside the fenced bands
------------------------------------

The lower centre bands are exclusive regions for their collars. Clock tree
and hold buffers join no group, so the legalizer put those of a band's
collars in the streets beside it, and their nets climbed the streets. At the
west street, 31 of the 313 nets that crossed the height of bank 5 were leaf
nets of a collar's gated clocks. The fences now hold during placement only
(``flow/common/place.tcl``). Buffers that joined the band of their loads
after the tree drew repeaters of long wires into the bands, and the tree
then needed 2,884 hold buffers (row B below).

2.3 Vertical wires over the banks
---------------------------------

An SRAM bank has no free vertical track. Its Metal4 obstructions leave
3.33 um gaps, but its Metal4 supply pins fill them, and Metal2 and Metal3
are obstructed whole. The global router knows this (capacity 0 over every
bank), yet with overflow allowed it routes a vertical leg over a bank where
the way round is long. The detailed router then lays that leg on Metal5
against its preferred direction, across every horizontal Metal5 wire and
the 3 um bank straps. Over the west column in the first pass of row E
below, 8,044 Metal5 shorts were 0.2 x 0.2 um crossings of such a leg, and
919 were crossings of a bank strap.

2.4 East-west tracks of the north bands
---------------------------------------

The north columns reach their collars through band A over the partitions
and band C between bank rows 2 and 3. Metal5 over a partition or a bank
can be reached from a band only through a vertical leg over the block. The
following table gives the nets that cross x = 700 um, over the west column,
in the global route of commit b8eb499.

====================================  ==========  ============
Height                                Nets        Tracks
====================================  ==========  ============
Band A (41.58 um)                     196         198
Band C (45.36 um)                     205         216
Metal5 over partition ``u_chan1``     151         -
Metal5 over bank rows 1 and 2         129         -
Metal5 over bank row 3                58          -
====================================  ==========  ============

The bands are full, and 338 more nets ride Metal5 over the blocks, each with
vertical legs over a block at its ends. With Metal5 closed to the global
router over the partitions and the north banks, the overflow rose to 22,247
tracks, 10,546 of them on Metal5 (row R). The north columns need about
twice the east-west tracks that their bands hold: the lanes (164 bits), the
read request, MBIST controls and read returns of three collars a column,
the result buses of the outer partitions and the scan ports.

3 Changes tried
===============

The following table gives the global route of each change after the clock
tree and repair. Slack is the worst setup and hold slack at the slow and
fast corners on global routes.

====  ============================================  ========  ========  ========
Row   Change                                        Overflow  WNS (ns)  Hold (ns)
====  ============================================  ========  ========  ========
-     commit 9646ae5 (run 1)                        17,299    +0.009    -0.073
A     synthesis buffers removed                     13,394    +0.216    -0.079
B     A, tree and hold buffers join the fences      26,136    +0.121    +0.027
C     A without fences                              8,796     -0.470    -0.063
D     A with inclusive fences                       11,728    +0.160    -0.035
E     A, fences released after placement            5,233     -0.315    -0.636
F     E, partition outline 100:214 (placed views)   5,197     -         -
G     E, each north row on a band of its own        12,627    +0.297    -0.034
H     G, north collars fenced                       22,666    +0.395    +0.011
I     E, band C collars fenced with corridor room   8,159     -0.017    +0.013
J     I, 150 rounds of the global router            7,741     -         -
K     E, north collars fenced in the corridors      13,185    +0.087    -0.374
L     I, corridor buffers on band C nets            7,814     +0.237    +0.033
M     E, band C 45.36 um, band A 41.58 um           4,693     +0.075    +0.022
N     M, band C collars fenced                      11,972    +0.233    +0.001
O     E, band C 52.92 um, band A 34.02 um           7,320     -0.929    +0.040
P     E, band C 41.58 um, band A 45.36 um           5,062     +0.117    -0.033
Q     M, corridor buffers on band C nets            6,924     -0.428    +0.017
R     M, Metal5 closed over partitions and north    22,247    +0.159    -0.071
      banks
S     M, read chains kept inside each north band    8,587     -0.174    +0.027
      (RTL), seeds 1, 2 and 3                       9,207     -0.008    -0.097
                                                    6,798     +0.052    +0.008
T     M, bank clock pins two buffers above the      4,847     +0.442    +0.079
      collar's write clock gate
U     as T, four buffers above                      5,258     +0.360    +0.061
====  ============================================  ========  ========  ========

Rows A, E and M were taken into the flow: synthesis buffers are removed,
the fences hold during placement only, and band C is 45.36 um. Band C held
two collars at 104% of its rows at 30.24 um. Row M with the port buffers
kept gave 5,455 tracks (commit f94adbf). Row S changes the read chains so
that no north chain hop passes a bank row. Its three seeds were no better
than row M's one, so the RTL change was withdrawn. Rows T and U are in
section 4.

4 Hold at the banks
===================

The tree of commit f94adbf needed 2,233 hold buffers and global route repair
another 1,286. Of the 2,214 endpoints that missed hold by the margin of
0.1 ns after the tree, 1,780 were bank inputs (899 ``A_DIN``, 358
``A_BIST_DIN``, 241 ``A_BM``). A bank asks 0.364 ns of hold at the fast
corner, and the tree reached its clock pin after the collar registers:

.. code-block:: text

   0.000    0.937 ^ gen_bank[8].u_collar/write_sample[29]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   0.146    1.083 ^ gen_bank[8].u_collar/write_sample[29]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.000    1.060 ^ gen_bank[8].u_collar/u_sram.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
   0.364    1.428   library hold time
           -0.345   slack (VIOLATED)

Hanging each bank's clock pin two buffers above the net of its collar's
write clock gate (row T) cut the hold buffers from 3,519 to 2,192 and left
setup at +0.442 ns on global routes. It is in the flow since commit 0047699
(``flow/rxfe/macro_clocks.tcl``, ``HOLD_ADVANCE_LEVELS``). Four buffers
(row U) clocked the banks so early that setup repair added 290 more
buffers. Hung straight on a tree net, a bank clock pin saw a slew of
0.57 ns against 0.476 ns at the typical corner in sign-off, and one tree
buffer drove nine loads against the fanout limit of 8. Since commit
976772c each bank clock pin has a buffer of its own at the pin, fed from
the first net above the gate level with room under the limit. The tree
and global route repair then added 1,835 hold cells, and three buffers
up instead of two 1,086, with slew faults at bank 12's inputs, so two
were kept.

5 Detailed route
================

The detailed router diverged on rows C and E as in run 1: 135,031 and
114,158 violations after its first pass, 517,558 and 538,474 after the
second. The flow now stops the top's router after its first pass
(``ROUTE_ITERATIONS``), extracts the result with its faults and streams it
to GDS, so that sign-off can judge the rest. On commit b8eb499 that pass
left 106,070 violations, 69,281 of them Metal5 shorts. The following table
gives where 105,871 of them lie.

==========================  ==========  ==========
Region                      All         Metal5
==========================  ==========  ==========
North free area             42,365      20,030
North banks                 25,916      25,847
Partitions                  18,825      18,781
South free area             15,066      4,151
Centre column banks         3,699       3,699
==========================  ==========  ==========

On commit f94adbf the pass left 90,986 violations, and on commit 0047699,
with the banks clocked ahead, 56,644 and 138 antenna violations. Timing on
the faulty extraction of 0047699 is an estimate: setup -0.185 ns at the
slow corner and hold +0.083 ns at the fast corner.

The bank halo of 3.5 um that the well rules ask (commit 7422e3f, see
``runs/rxfe_signoff_1.rst``) takes 2.5 um more of every band edge beside a
bank. The top then overflowed 5,449 tracks after the tree, and the first
pass left 96,885 violations, with setup +0.258 ns and hold +0.027 ns on the
faulty extraction.

.. image:: ../doc/images/rxfe_routed.png
   :width: 600

The picture of commit 7422e3f (grid straps hidden) shows the Metal5 wires
over the north banks and the partitions' upper halves.

6 Not checked
=============

No layout of the top routes without overflow, so DRC, LVS, antennas and
timing of the top stay open. The overflow figures come from one seed each.
The next floorplan needs about twice the east-west tracks over the north
columns, which more band height there, fewer wires to the north collars or
north banks nearer the drain can give.
