.. =============================================================================
.. rxfe_place_4.rst : top floorplan and global route on the collar netlist
.. =============================================================================

=====================
rxfe Placement, Run 4
=====================

1 Run
=====

The top was synthesized from the RTL of commit 2327bb7, in which each collar
selects and registers its own write and the read return is chained down each
bank column, and placed with the partition views of ``make rxchan.abstract``.
Each placement was routed globally with ``make rxfe.route_trial``, which now
holds back 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5, the
shares of the routing stage. Every run used 4 threads at 7.35 ns. The top
has 18,927 cells and 518,597 um2 of cell area with scan flops.

2 Floorplan stop
================

The floorplan stopped in the grid script:

.. code-block:: text

   Error: floorplan.tcl, 21 no room for a VSS strap between 2548.72 and 2574.72 um

The larger netlist widened the die from 3,084.96 to 3,105.60 um, which moved
a 10 um VDD pattern strap of TopMetal1 into the middle of the east channel.
The channel then had no room for a 2 um VSS strap 6 um from the partitions
and 2 um clear of the pattern. The pattern's offset is now derived from the
two channels (commit 9e1cbbf), 22.8 um here, and each channel takes one
narrow strap of each supply.

3 Causes and fixes
==================

The first placement met timing (+0.442 ns) and the floorplan check
(58.59% against 53% plus 6 points), but global routing overflowed by 57,214
tracks. Route guides cut at y = 550 um, beside bank 3, showed 314 nets in
the west street and 160 in the east street against about 180 usable tracks
each. The west street carried all 164 lane bits and the read return hop,
and both streets carried result queue logic that the placer had put in
their rows and in the lower centre bands. The nets in the lower bands were
traced to their cells:

.. code-block:: text

   new:gen_queue[]    206 cells   13,082 um2
   collar2            544 cells   12,129 um2
   ...
   u_txp_pipe          44 cells    2,803 um2

A collar now holds 11,583 um2, against the 7,800 um2 that the 45 um lower
bands had been sized for, so the collars of two banks overfilled their band
and spread into the streets and neighbouring bands. Three fixes followed,
each in the next run:

* The lower centre bands are derived from the collar area, 60.48 um
  (commit 44206fd).
* Each lower band is an exclusive region for the collars of its two banks,
  and soft blockages keep logic out of the streets up to the top of bank 6.
  Hard blockages were tried first. The reset tree into the fenced collars
  then had nowhere to place its buffers, and the placed WNS fell to
  -8.49 ns on recovery paths into them.
* Repair gave each of the 1,024 BIST byte-mask pins a tie cell of its own
  (``RSZ-9912 ... added 1026``). The tie nets are now split into runs of 8
  neighbouring pins, with 130 tie cells added, and kept from repair
  (commit 42a844c). The first try without the keep was split again by
  repair.

4 Results
=========

The following table compares the first and the committed placement.

==============================  ==============  ==============
Figure                          First           Committed
                                (9e1cbbf)       (44206fd)
==============================  ==============  ==============
WNS placed                      +0.442 ns       -0.158 ns
TNS placed                      0.0 ns          -1.8 ns
WNS at global route             +0.389 ns       -0.359 ns
Tie cells                       1,044           148
Repair buffers                  4,664           4,370
Utilization (check)             58.59%          57.23%
Overflow (tracks)               57,214          53,398
Nets across streets, y = 550    314 + 160       158 + 144
Nets across banks, y = 550      70              25
==============================  ==============  ==============

The worst placed paths of the committed run are recovery paths from the
core reset synchronizer into the fenced collars. The committed run's
overflow by region is given in the following table.

======================  ==========  =====
Region                  Overflow    Share
======================  ==========  =====
Centre band             10,202      20%
Band A                  9,659       19%
Partition channels      8,450       17%
Over the banks          7,268       14%
Over the partitions     5,385       11%
Lower centre bands      4,313       8%
Band C                  3,162       6%
Streets                 1,712       3%
South margin            938         2%
======================  ==========  =====

5 Variants not kept
===================

Two later changes are recorded here but not committed.

===================================================  ==========  ===========
Variant                                              Overflow    WNS placed
===================================================  ==========  ===========
Committed run                                        53,398      -0.158 ns
Soft blockages over the partition channels too       60,581      -1.688 ns
Partition channels of 30 um                          45,453      -2.150 ns
===================================================  ==========  ===========

With the channels blocked, their overflow fell from 8,450 to 1,950, but the
queues moved into the centre band, which rose from 10,202 to 13,478. With
30 um channels the bus has 72 usable tracks for its 64 bits, and the total
fell to 45,453. In both runs the worst path is the reset recovery into a
fenced collar (bank 4), whose reset buffers stand outside the band.

6 Not checked
=============

Global routing does not close, so the clock tree and detailed routing were
not run on the top, and hold is not judged. The next steps are reset and
scan enable buffers placed inside each fenced band ahead of repair, which
would keep the reset recovery within the period, and then the 30 um
channels. The centre band, band A and band C need more horizontal tracks
than the derived outline gives them. The equivalence of the top's placed
netlist was not proved.
