.. =============================================================================
.. rxchan_place_3.rst : partition placement with pin swaps in repair
.. =============================================================================

=====================================
rxchan Placement, Run 3
=====================================

1 Run
=====

Run 3 repeated run 2 on commit 6fdde1f. Timing repair may now swap
equivalent input pins, and synthesis keeps every latch cell out, which drew
its cells slightly differently. The RTL was unchanged.

2 Results
=========

Before timing repair, 205 endpoints missed setup by up to 1.206 ns. The
repair's first and last rows show the change:

.. code-block:: text

       0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.206 |     -109.0 |    205 | u_decimator.high_i\[45\]$_DFF_PP0_/D
   final |     924 |    5237 |     1092 |      0 |    95 |    +0.7% |    0.759 |        0.0 |      0 | u_nco.u_cordic.g_iter\[6\].y_out\[13\]$_DFF_PP0_/D

The following table compares runs 2 and 3.

==============================  ===========  ===========
Figure                          Run 2        Run 3
==============================  ===========  ===========
Cells after synthesis           16,151       16,184
Logic cells (no buffers, ties)  15,863       15,953
Cell area with scan flops       331,669 um2  331,643 um2
Pin swaps in repair             0            95
WNS placed                      +0.514 ns    +0.802 ns
Hold placed, ideal clocks       +0.284 ns    +0.281 ns
Placed instances                17,983       18,382
Placed cell area                347,184 um2  350,306 um2
==============================  ===========  ===========

The netlist after placement still proves equal to the RTL with ``scan_en``
held low, and the floorplan check passes with chains of 816, 815, 816 and
815 flops.

3 Worst paths
=============

All ten worst placed paths now start at ``u_mixer.tag_stage[17]``, the sample
phase, and end in the decimator's partial products (``high_q[43]`` at
+0.802 ns through 42 stages, ``low_i[47]`` at +0.822 ns through 47 stages).
The phase selects the coefficient that enters the 16 x 8 bit product in the
same cycle, as in run 2.

4 Global route trial
====================

The placed database was also routed globally by hand on Metal2 to Metal4,
with layer adjustments of 0.65, 0.15 and 0.15, outside the flow. The last
overflow went after four extra rounds:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 461 tracks on 313 gcell edges, 27 edges short of tracks.
   [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
   Total           313902         76893           24.50%             0 /  0 /  0

The tightest gcell area reached 90% of what detailed routing can fill, and
the wires came to 862 mm. Setup with global-route parasitics read +0.822 ns.

5 Notes
=======

The clock tree, hold repair at the fast corner, detailed routing and
extraction have not run.
