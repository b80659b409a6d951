.. =============================================================================
.. rxchan_place_4.rst : partition outline for the top's arrangement
.. =============================================================================

=====================================
rxchan Placement, Run 4
=====================================

1 Run
=====

The partition was taken through placement and its views on commit 8a9d0c0,
with the aspect set to 100:209 in ``flow/rxchan/settings.mk``. The layout
constraints now hold ``test_mode`` low (commit da4e84f), and every layout
stage leaves out the repair's crosstalk cures (commit f2a9f89). Every run
used 4 threads.

2 Cause
=======

At the plan's aspect of 785:880 the partition is 785 um wide. The top's two
pairs of partitions and its centre bank column then need 3,724 um before the
streets, against a die of 3,085 um, and the top's floorplan stops. The top's
macro script reports the outline of the partition's area that would leave
band A and the streets equal margins (532.14 x 1,101.15 um with the
registered-lane RTL of commit ab3f3e6). An aspect of 100:209 gives the
nearest outline in whole rows.

3 Results
=========

The outline and timing are given in the following table.

==============================  =================  ====================
Figure                          Run 3 (785:880)    Run 4 (100:209)
==============================  =================  ====================
Cells after synthesis           16,184             16,227
Cell area with scan flops       331,643 um2        332,440 um2
Outline                         785 um wide        530.88 x 1,103.76 um
WNS placed                      +0.802 ns          +0.869 ns
Hold placed, ideal clocks       +0.281 ns          +0.281 ns
Placed cell area                350,306 um2        348,539 um2
==============================  =================  ====================

The repair's first and last rows were:

.. code-block:: text

       0 |  ... |   -1.233 |  -94.6 |  176 | u_decimator.ring_q\[28\]$_DFF_PP0_/D
   final |  ... |    0.803 |    0.0 |    0 | u_nco.u_cordic.g_iter\[10\].x_out\[15\]$_DFF_PP0_/D

The worst placed path ends at ``u_decimator.low_i[68]`` (+0.869 ns). The
netlist after placement proves equal to the RTL with ``scan_en`` held low
and ``test_mode`` free, and the floorplan check passes (60.77% against 58%,
chains of 816, 815, 824 and 807 flops).

4 Not checked
=============

The partition was not routed in this run, and its views are placed views
without a clock tree.
