.. =============================================================================
.. rxfe_route_5.rst : global route trial of six banks turned in the gap
.. =============================================================================

===================
rxfe Routing, Run 5
===================

1 Run
=====

The arrangement of commit 49fb73e, on the branch ``turned-banks`` and not
on the main line, was taken through placement, the clock tree and global
route (``make rxfe.global_route``) with 4 threads at placer seeds 1, 2
and 3, with the partition hardened on the same commit. For seeds 2 and 3
the placement stamp was removed and ``PLACE_SEED`` given on the command
line, so that the flow ran again from global placement on the same
floorplan. Detailed routing and sign-off were not run. The branch's
commits are 258139a (a setting that turns the cut budget off), aa08982
(the turned banks' supply vias) and 49fb73e (the arrangement).

2 Arrangement
=============

Bank 0 stands on the core's south edge midway between the pairs, pins up.
Banks 1 to 6 stand turned above it in three pairs, R90 west of each
channel and R270 east of it, from 158.76 to 943.24 um. The hub (queue
heads, arbiters, crossbar and drain) has the head of the gap, between the
turned banks and bank 7. Banks 7 to 15 keep the three rows over the pairs.
The following table gives the regions that ``macros.tcl`` derives.

=========================  =========  ==================================
Region                     Size (um)  Content
=========================  =========  ==================================
Foot streets               72.96,     clk and rst_n, wires into the foot
                           73.76      band, soft blockages
Foot band                  36.20      collar of bank 0 (fenced)
Channels                   67.80      two collars each (fenced)
Head of the gap            198.32 x   hub, open to band A and, beside
                           931.20     bank 7, to the corridors
Band A                     56.70      queues, collars of row 1
Band C                     45.36      collars of rows 2 and 3
=========================  =========  ==================================

The fences of the channels and the foot band are released after
placement, as the lower bands' were.

3 Result
========

The following table gives the figures of each seed against the three
columns. The overflow is the global router's last figure after the clock
tree, before repair, as in run 4. The total of its congestion report for
the same route and the tracks over 115% stand beside it. Setup and hold
are those after repair on global routes.

==============================  ========  ========  ==========  ==========  =========  =========
Layout                          Overflow  Report    Over 115%   Setup (ns)  TNS (ns)   Hold (ns)
                                (tracks)  (tracks)  (tracks)
==============================  ========  ========  ==========  ==========  =========  =========
Three columns, rxfe_release_1   1,372     1,500     7,569       -0.283      -0.395     -0.106
(0abe53d), seed 1
Three columns, rxfe_release_2   1,381     1,583     8,084       -0.586      -4.845     -0.059
(5950be5), seed 1
Turned banks, seed 1            1,000     1,215     6,330       -0.858      -4.866     +0.074
Turned banks, seed 2            741       966       6,073       -1.095      -11.158    +0.100
Turned banks, seed 3            1,135     1,247     5,996       -0.657      -10.239    -0.097
==============================  ========  ========  ==========  ==========  =========  =========

The three columns gave 1,136 to 2,339 tracks at three seeds in run 4. The
turned banks, at 741 to 1,135, lie below that spread at every seed, about
two fifths less on the mean of three seeds. The router still finds 7% to
8% of the die asking more than detailed routing can fill at every seed,
as it does for the three columns:

.. code-block:: text

   seed 1: 7% of the die ..., up to 154% near (1929.6, 1137.6) um
   seed 2: 8% of the die ..., up to 150% near (1972.8, 1123.2) um
   seed 3: 7% of the die ..., up to 166% near (1900.8, 1425.6) um

The following table splits the congestion report of each layout by area,
in tracks, the three columns at 5950be5 and seed 1. The report's sums are
a little above the router's totals.

==========================================  ============  ======  ======  ======
Area                                        Three         Seed 1  Seed 2  Seed 3
                                            columns
==========================================  ============  ======  ======  ======
Hub and its corners, below the top of                387     389     408     399
band A
Band C                                               265     292     242     274
Corridors, edge gaps and over north banks            616     303     169     392
Band A over the pairs                                201     125      84     127
Gap below the hub (streets or channels)               90      71      74      75
Over the partitions                                  120      68      42     199
==========================================  ============  ======  ======  ======

The gain lies in the corridors, the edge gaps and band A over the pairs.
The hub and band C carry as much overflow as before. The channels carry 11
to 32 tracks each, at the middle of the banks' pin edges. Most of the
hub's overflow lies in its two upper corners, x = 1090 to 1160 um and
1945 to 2020 um at y = 1050 to 1150 um, where it meets band A and the
corridors beside bank 7. Band C overflows over the centre column, worst at
its east end (x = 1850 to 1950 um).

4 Placement
===========

The head of the gap holds about 90,000 um2 of cells at every seed, of
which about 32,000 um2 are registers and clock gates of the crossbar, the
drain and the queues, and 30,000 um2 those of the frame control and the
control. The corridors hold about 167,000 um2, 44,000 to 56,000 um2 of
them registers and clock gates of the crossbar, the drain and the
queues. The hub therefore spreads out of the head into the corridors,
and their wires to the head pass its two upper corners, the same openings
at band A height that the centre band's mouths were.

The worst setup paths after repair lie inside result queue 3
(``fifo_count`` to ``head_entry``), where a ``nand2_1`` drives 0.234 pF
with a slew of 2.17 ns. They were not followed up.

5 Not done
==========

The turned banks have no Metal5 straps. Their Metal4 supply pins run
east-west, so the top's TopMetal1 straps over them reach the pins by
stacked vias, 136 VDD and 68 to 204 VSS stacks a bank. Two strap edges
left 132 of these stacks out (PDN-0110). The supply check of the
floorplan passes, but the drop and EM over the turned banks were not
analysed, and the Metal5 pads of the stacks take tracks over them.

The cut budget was turned off (``CUT_BUDGET = 0``), since its model
recognises only the three columns. The floorplan document still describes
the three columns. The floorplan check passes on the layout of seed 3,
and no pin stands on an edge beside a bank. Pin access to the banks'
Metal2 pins on a north-south edge was not checked, since detailed routing
was not run.

6 Judgement
===========

The turned banks take the overflow below the three columns' spread, but
the hub still meets the corridors only through two openings at band A
height beside bank 7, and band C over the centre column is as full as
before, so a detailed route would still not close. The arrangement is
not taken into the main line. A next trial would open the hub's north
side (bank 7 out of row 1) and widen band C, and it needs the cut budget
given the new cuts and a drop and EM analysis of the turned banks' grid
before it can be built.

7 Open Hub
==========

7.1 Arrangement
---------------

The arrangement of commit a2b6c5a, on the branch ``turned-open-hub`` made
from ``turned-banks``, opens the hub's north side. Banks 0 and 1 stand
back to back at the foot of the gap, bank 0 in R0 facing down into an
edge band on the core's south edge and bank 1 in MX facing up into the
foot band. The turned pairs are banks 2 and 3, 4 and 5, 6 and 7, and row
1 leaves its centre slot empty, so that the head of the gap reaches from
the turned banks up to bank 8 in row 2. Banks 8 to 15 keep their slots.
The grid now finds the foot streets beside the lowest bank of the gap
(553aa37), since it took them from a bank on the core's edge. The
following table gives the regions that ``macros.tcl`` derives.

=========================  ================  ==================================
Region                     Size (um)         Content
=========================  ================  ==================================
Foot streets               72.96, 73.76      clk and rst_n, wires into the
                                             foot and edge bands, soft
                                             blockages
Edge band                  34.02             collar of bank 0 (fenced)
Foot band                  34.60             collar of bank 1 (fenced)
Channels                   67.80             two collars each (fenced)
Turned banks               313.74 to         banks 2 to 7
                           1098.22
Head of the gap            931.20 x 43.34    hub, open to band A and both
                           below row 1,      corridors over its full height
                           784.48 x 123.14
                           in row 1
Band A                     56.70             queues, collars of banks 12 and
                                             13
Band C                     45.36             collars of rows 2 and 3
=========================  ================  ==================================

The model study placed the turned banks 14.76 um from the partitions with
channels of 60.48 um. The channels here keep the turned banks' derivation
(one ``BANK_GAP`` from the partitions and back to back, 67.80 um). The
turned banks stand 155 um higher than in section 2, so the head of the
gap, at about 137,000 um2, is a quarter smaller than before. The floorplan
check passes on the layout of seed 3 (57.16% against 53%, 20 macros, 36
keep-outs, 412 pins on their sides), and the supply check of the
floorplan passes.

7.2 Result
----------

The flow, the seeds and the figures are those of section 3. The following
table gives them against the turned banks.

==============================  ========  ========  ==========  ==========  =========  =========
Layout                          Overflow  Report    Over 115%   Setup (ns)  TNS (ns)   Hold (ns)
                                (tracks)  (tracks)  (tracks)
==============================  ========  ========  ==========  ==========  =========  =========
Turned banks, seed 1            1,000     1,215     6,330       -0.858      -4.866     +0.074
Turned banks, seed 2            741       966       6,073       -1.095      -11.158    +0.100
Turned banks, seed 3            1,135     1,247     5,996       -0.657      -10.239    -0.097
Open hub, seed 1                1,059     1,245     6,625       -0.272      -0.272     +0.093
Open hub, seed 2                988       1,156     5,549       +0.295      0.000      +0.093
Open hub, seed 3                596       773       5,450       +0.329      0.000      +0.100
==============================  ========  ========  ==========  ==========  =========  =========

The open hub gives 596 to 1,059 tracks, 881 on the mean of three seeds
against 959 for the turned banks, and seeds 1 and 2 overflow more than
they did with the turned banks. The router still finds 7% to 8% of the
die asking more than detailed routing can fill:

.. code-block:: text

   seed 1: 8% of the die ..., up to 150% near (1814.4, 748.8) um
   seed 2: 8% of the die ..., up to 179% near (1886.4, 1425.6) um
   seed 3: 7% of the die ..., up to 142% near (1886.4, 1411.2) um

The following table splits the congestion reports by the areas of
section 3, in tracks. For the open hub, the hub is the head of the gap
with the centre slot of row 1. The rows that begin with "Of these" give
parts of the area above them, and band C's edges are the gcells within
20 um of the band.

==========================================  ======  ======  ======  ======  ======  ======
Area                                        Turned  Turned  Turned  Open    Open    Open
                                            1       2       3       hub 1   hub 2   hub 3
==========================================  ======  ======  ======  ======  ======  ======
Hub                                            389     408     399      45      49      34
Band C                                         292     242     274     281     272     235
Corridors, edge gaps and over north banks      303     169     392     301     385     195
Of these, band C's edges over banks 8, 9       250     139     334     294     337     192
Band A over the pairs                          125      84     127      91      88      42
Gap below the hub                               71      74      75     679     275     261
Of these, the channels and their pin edges      59      74      69     535     190     169
Over the partitions                             68      42     199      63      38      22
Total                                        1,248   1,019   1,466   1,460   1,107     789
==========================================  ======  ======  ======  ======  ======  ======

The hub itself is nearly clear at every seed. Its overflow has moved
into the channels, worst in channel 3 (x = 1828 to 1896 um) at y = 650
to 750 um, the middle of the pin edges of banks 6 and 7, with 99 to 230
tracks. The nets there are those of the collars of banks 6 and 7, the
read chain's hop from bank 5 and buffered nets. Banks 0 to 7 each take
four lanes from the hub. Bank 7's lanes now run down channel 3, where
they ended at the head before, and those of the two foot banks run the
whole length of the gap. That is the likely cause, but it was not
followed net by net. The foot and edge bands and the foot streets carry
69 to 85 tracks, worst where the foot streets meet the ends of the two
bands (x = 1150 to 1200 um and 1850 to 1950 um). Band C and its edges
over banks 8 and 9 are as full as before, 427 to 609 tracks against 381
to 608, worst at the east end of the centre column (x = 1850 to 1950 um,
y = 1350 to 1450 um) at every seed.

At seed 3 the hub holds about 90,600 um2 of cells (27,400 um2 below row
1 and 63,200 um2 in the slot) and the corridors about 160,000 um2, close
to the 90,000 and 167,000 um2 of the turned banks, so the hub still
spreads into the corridors. Setup after repair is better than with the
turned banks at every seed, and met at seeds 2 and 3. The worst path of
seed 1 runs from ``u_drain.aperture[3]`` to the memory enable of bank 1
at the foot, where an ``inv_1`` drives 0.195 pF with a slew of 1.22 ns.

7.3 Not done
------------

Detailed routing and sign-off were not run. The partition's views and the
top's synthesis are those of the turned banks' build, whose content stamps
match this branch, so make did not rebuild them. The cut budget stays off,
the floorplan document still describes the three columns, and the RTL's
note on the read chains still names the centre column. The floorplan gives
181 PDN-0110 warnings for vias left out between Metal4 and TopMetal1,
against 180 for the turned banks, and the drop and EM over the turned and
foot banks were not analysed. The lane select fences at band A start
0.15 um above the halos of banks 2 and 7. The placement figures of 7.2
were taken at seed 3 only.

7.4 Judgement
-------------

Opening the hub's north side clears the hub and improves setup, but it
does not lower the overflow beyond the spread of seeds. The overflow
moves into the channels, which now carry the lanes of bank 7 and of two
foot banks, while band C over the centre column stays full. The
arrangement is not taken into the main line. Band C at the east end of
the centre column is full in both arrangements of the gap, so a next
trial would relieve it first.

8 Band C
========

8.1 Cause
---------

The guides of the global route and the netlist of the open hub were read
net by net at each seed, following buffers to the logic that drives and
loads each wire. The fullest place, band C at the east end of the centre
column, is filled by the drain's read OR. The drain ORs the 64-bit returns
of the six chain feet (banks 7, 8, 10, 12, 13 and 14), and synthesis
flattens that OR into 192 unnamed cells, 64 each of ``nor4_1``, ``or2_1``
and ``nand2b_1``. With no group of their own, the placer put the first
stage into band C at x = 1770 to 1850 um, between the three feet that
stand in band C, and the rest into the head of the gap below bank 8. Band C
reaches the head only round bank 8 through a corridor, and the drain stands
at the east end of the head and in the east corridor (the median of its
cells at x = 1968 um at seed 3). The OR's wires therefore met at the east
end of the band. Bank 14's return came west across the east corridor into
band C and bank 10's east along the whole band. Bank 7's return and the
wires of the OR's cells in the head came up the east corridor and turned
west, and the OR's outputs went back east and down to the drain.

The following table counts the wires on Metal3 and Metal5 that cross the
line x = 1900 um between y = 1350 and 1450 um, by the groups that drive
and load them. A wire is westward when its driver lies east of the line.

===============================================  =========  ======  ======  ======  ======  ======  ======
Groups                                           Heading    Open    Open    Open    Fenced  Fenced  Fenced
                                                            hub 1   hub 2   hub 3   1       2       3
===============================================  =========  ======  ======  ======  ======  ======  ======
Read OR between its stages and to the drain      mostly        116     142     115       0       0       0
                                                 eastward
Return of bank 14 to the read OR                 westward       65      51      57       0       0       0
Returns of banks 7 and 10 to the read OR         eastward       11      23      13       2       1       1
Return of bank 8 to the read OR                  eastward        3       0       0      46      37      39
Collar 9 and bank 9                              both           35      42      38      40      40      38
Collar 8 and bank 8                              both           14      21      16      17      14      17
Lane select of bank 9 to its collar              westward        8       0       7      15      15      17
Hub and control to several groups (read          both            7      12      12      67      70      68
address, MBIST)
Clock tree                                       both            7       7       7      14      15      18
Other                                            both           18      20      16      20      32      21
Total                                                          284     318     281     221     224     219
===============================================  =========  ======  ======  ======  ======  ======  ======

Of the open hub's wires there, 185 to 216 belong to the read OR. The
collars of banks 8 and 9, the lane select of bank 9 and the broadcasts
account for 64 to 75.

8.2 Change
----------

Commit 681b4c8, on the branch ``turned-band-c`` made from
``turned-open-hub``, fences the read OR at the east end of the head of the
gap (``regions.tcl``). Its cells are found as the unnamed cells on a path
from a collar to the drain that no drain register also feeds. The fence is
an exclusive region over the full height of the head, from the turned banks
to bank 8 with the bank halos, and 29.12 um wide, which holds the OR's
cells at 40%. It stands beside the drain, above bank 7 and east of channel 3,
so each foot's return comes down a corridor or along the head to it, and
only bank 8's return still crosses the east end of band C. The fence is
released after placement with the others. Nothing else changed, so the
floorplan stage ran again on the open hub's netlist and partition views.

8.3 Result
----------

The flow, the seeds and the figures are those of section 7.2. The
following table gives them against the open hub.

==============================  ========  ========  ==========  ==========  =========  =========
Layout                          Overflow  Report    Over 115%   Setup (ns)  TNS (ns)   Hold (ns)
                                (tracks)  (tracks)  (tracks)
==============================  ========  ========  ==========  ==========  =========  =========
Open hub, seed 1                1,059     1,245     6,625       -0.272      -0.272     +0.093
Open hub, seed 2                988       1,156     5,549       +0.295      0.000      +0.093
Open hub, seed 3                596       773       5,450       +0.329      0.000      +0.100
Fenced read OR, seed 1          189       205       2,964       -0.209      -0.326     +0.066
Fenced read OR, seed 2          152       150       2,504       +0.289      0.000      +0.100
Fenced read OR, seed 3          104       113       2,255       -0.364      -0.639     +0.100
==============================  ========  ========  ==========  ==========  =========  =========

The overflow falls to 104 to 189 tracks, 148 on the mean of three seeds
against 881, and the tracks asked over 115% fall by half or more. The
router still finds 6% to 7% of the die asking more than detailed routing
can fill, but no gcell edge is short of free tracks at any seed, against
126 to 272 for the open hub:

.. code-block:: text

   seed 1: 7% of the die ..., up to 137% near (1814.4, 720.0) um.
           With 2964 tracks over 115% and 0 gcell edges short of free tracks
   seed 2: 6% of the die ..., up to 135% near (1051.2, 0.0) um.
           With 2504 tracks over 115% and 0 gcell edges short of free tracks
   seed 3: 7% of the die ..., up to 135% near (1051.2, 0.0) um.
           With 2255 tracks over 115% and 0 gcell edges short of free tracks

The following table gives the hot spot's figures. The report's figure is
the overflow of its gcells within x = 1850 to 1950 um and y = 1350 to 1450
um, and band C and its edges are those of section 7.2.

=============================================  ======  ======  ======  ======  ======  ======
Figure (tracks or wires)                       Open    Open    Open    Fenced  Fenced  Fenced
                                               hub 1   hub 2   hub 3   1       2       3
=============================================  ======  ======  ======  ======  ======  ======
Wires across x = 1900 um in band C and over       284     318     281     221     224     219
banks 8 and 9
Report, x = 1850 to 1950 um, y = 1350 to          144     212     158      13       4       1
1450 um
Report, band C                                    281     272     235      33      21      18
Report, band C's edges over banks 8 and 9         294     337     192       0       0       0
=============================================  ======  ======  ======  ======  ======  ======

The following table splits the congestion reports by the areas of section
7.2, in tracks. The report's sums lie above the router's totals, as before.

==========================================  ======  ======  ======  ======  ======  ======
Area                                        Open    Open    Open    Fenced  Fenced  Fenced
                                            hub 1   hub 2   hub 3   1       2       3
==========================================  ======  ======  ======  ======  ======  ======
Hub                                             45      49      34       2       1       0
Band C                                         281     272     235      33      21      18
Corridors, edge gaps and over north banks      301     385     195       1       4       6
Of these, band C's edges over banks 8, 9       294     337     192       0       0       0
Band A over the pairs                           91      88      42      31      27      22
Gap below the hub                              679     275     261     170     130     108
Of these, the channels and their pin edges     535     190     169     113      67      63
Over the partitions                             63      38      22      14       6       9
Total                                        1,460   1,107     789     251     189     163
==========================================  ======  ======  ======  ======  ======  ======

Band C and its edges drop from 427 to 609 tracks to 18 to 33, and the
corridors clear with them. What is left lies in the gap below the hub, in
channel 3 at the middle of the pin edges of banks 6 and 7 and where the
foot streets meet the foot and edge bands, as in section 7.2. The hub's
broadcasts to the north collars (read address and MBIST) now cross the
east end of band C 67 to 70 times, against 7 to 12, in tracks that the OR
left.

The floorplan check passes on the layout of seed 3 (56.42% against 53%,
20 macros, 36 keep-outs, 412 pins on their sides, eight scan chains). No
path of the drain is among the ten worst of any seed. The setup failures
of seeds 1 and 3 lie in result queue 3. At seed 1 they run from
``fifo_count[0]`` to ``head_entry`` through seven ``load_slew`` buffers
and one ``fanout`` buffer in series, and at seed 3 from ``u_chan3`` to the entry clock gates, where an
``inv_1`` drives 0.273 pF with a slew of 1.71 ns. They were not followed up.

8.4 Not done
------------

Detailed routing and sign-off were not run. The partition's views and the
top's synthesis are those of the open hub's build, whose content stamps
match this branch. The read OR's paths were not timed apart from the ten
worst of the report. The items of section 7.3 still stand.

8.5 Judgement
-------------

Band C's east end was full because of one unfenced structure, the drain's
read OR, and fencing it beside the drain clears band C at every seed and
takes the overflow from 596 to 1,059 tracks down to 104 to 189. The
arrangement is the best of run 5 so far, and a next step would take it
through detailed routing at seed 2, after the queue 3 paths are mended.
The channels beside banks 6 and 7 and the foot are now the fullest places.
