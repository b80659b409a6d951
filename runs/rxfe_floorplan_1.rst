.. =============================================================================
.. rxfe_floorplan_1.rst : first floorplans of the top and its arrangement
.. =============================================================================

======================
rxfe Floorplan, Run 1
======================

1 Run
=====

The top was synthesized with the partition as a black box and taken through
the floorplan stage on commits 1402951, 4443945 and 7a93d34. The partition's
own views did not exist yet, so each run read an abstract and a slow timing
view written from a partition floorplan of the same RTL with an aspect of
100:209, kept in the build folder. The common floorplan and placement
scripts stopped on the top for two reasons outside the top's files (section
4), so the runs went through copies of them with those two points mended.
Every run used 4 threads.

2 Outline
=========

The plan's estimate gives a die of 3,119 x 1,559 um, and no arrangement of
the banks with collar bands and streets holds all 16 in it (rxfe Floorplan,
section 3). The first synthesis gave a smaller partition and a larger top,
and the two partition pairs with a full-height centre column fit that
outline. The floorplan stage reported:

.. code-block:: text

   floorplan: partitions 2339618 um2, banks 1490889 um2, cells 457183 um2,
              die 3065.76 x 1535.94 um, top utilization 53.0%
   macros: partitions 529.92 x 1103.76 um, streets 34.00 and 75.60 um,
           band A 37.80 um (174.02 um in the centre), band C 30.24 um,
           lower centre bands 45.36 um

The floorplan check passed on the floorplan DEF for utilization (52.98%
against 53%), macros and keep-outs, all 412 pins on their sides, and routing
layers. Its scan chain items fail there, since chains are stitched after
global placement, and pass after it (5,294 flops on 8 chains).

3 Changes between the commits
=============================

The RTL changed while these runs were made, and the top's scan cell area
fell from 474,070 um2 to 457,183 um2. The die shrank with it, and the
floorplan stage stopped with its own checks:

.. code-block:: text

   Error: band A is 34.02 um, below its minimum of 36 um
   Error: east street 66.32 um is below its track budget of 70 um

The budgets were then recomputed from the signal counts rather than rounded
up. The following table gives the settings before and after.

=====================  ==========  ==========
Setting                1402951     7a93d34
=====================  ==========  ==========
Partition channel      30 um       26 um
West street            35 um       34 um
East street minimum    70 um       69 um
South band             7.56 um     0 um
Lower centre bands     even        45 um
=====================  ==========  ==========

The channel carries 64 bits of the bus at 65% of its tracks, the west street
99 signals at 70% and the east street 200 signals at 63%. With the
partitions on the core's south edge, the pins jog in the die's 3.78 um south
margin, and the bus pins may no longer be grouped, because a group keeps to
one layer and 64 pins need two in 34 um.

4 Not checked
=============

* The common scan swap stops on the banks, which it takes for flops without
  a scan twin, and the common macro check asks ``dbBox`` for an
  ``overlaps`` method that it lacks. Both were mended in the copies only.
* The partition abstract is a floorplan view. Its pins and supply straps
  come from the partition's own scripts, but its timing has no placement.
* The static IR figures in the floorplan document are hand estimates. The
  grid was checked for connection only (``check_power_grid``). The grid
  builder reports the top 16 um of each partition channel as Metal1 that no
  VSS strap reaches (``PDN-0178``), and the supply check after placement
  found no unconnected cell there.
* The margins are small: a top cell area about 1% smaller takes band A under
  its minimum again.
