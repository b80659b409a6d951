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
