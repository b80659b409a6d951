.. =============================================================================
.. rxfe_place_2.rst : repair buffers and the test_mode paths of the top
.. =============================================================================

=====================
rxfe Placement, Run 2
=====================

1 Run
=====

The top was placed with the partition's own views (run 4 of the partition,
make ``rxchan.abstract``) instead of the floorplan abstract of run 1, on the
RTL of commit 0a97f67, and routed globally with ``flow/rxfe/global_route.tcl``
(30% of every layer held back). Three runs decided the changes below. The
first ran the committed scripts, with the east street minimum lowered to
68 um on the command line, since the real partition left 68.40 um. The
second added commit f2a9f89 and the third commit da4e84f, whose synthesis
moved the partition to 530.88 x 1,103.76 um. Every run used 4 threads.

2 Repair buffers
================

The design repair added 13,963 buffers in 3,211 nets. Its summary named
reasons that no limit of the specification has:

.. code-block:: text

   [INFO RSZ-0037] Found 2874 long wires.
   [INFO RSZ-9970] Found 5 net(s) ahead of set or reset pins or into blocks that switching neighbours could flip.
   [INFO RSZ-9972] Found 13 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 13963 buffers in 3211 nets.

No maximum wire length is set, so the long wires came from the repair's
crosstalk cures, which the layout tool applies to resets, block inputs and
wires over hardened blocks. Every buffer left after placement was traced
back through the buffers to the cell that drives its net. The core reset
tree held 1,892 of them, ``scan_en`` 1,220, the BIST pattern register 285,
the partitions' outputs 715 and the banks' read outputs about 600, each cut
into repeaters over the banks and partitions. The cures were turned off in
the tool's settings file (commit f2a9f89), and the rest of the repair works
to the Liberty slew, capacitance and fanout limits alone.

3 test_mode
===========

With the cures off, the worst path ran from ``test_mode`` through the core
reset synchronizer's bypass into the whole reset tree:

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_chan0 (rising edge-triggered flip-flop clocked by clk)
      2.940    2.940 ^ input external delay
      0.353    4.227 ^ _19137_/X (sg13g2_mux2_2)
      0.003    6.192 ^ u_chan0/rst_n (rxchan)
                -2.189   slack (VIOLATED)

Every sign-off mode holds ``test_mode`` constant, so the layout constraints
of both levels now hold it low (commit da4e84f). ``scan_en`` stays free, so
that shift paths are still timed. The sign-off mode files are unchanged.

4 Results
=========

The three runs are compared in the following table. Top cell area excludes
the partitions and banks.

==============================  =============  =============  =============
Figure                          Scripts of     Cures off      test_mode
                                0a97f67                       held low
==============================  =============  =============  =============
Design repair buffers           13,963         5,581          5,875
Timing repair buffers           12,694         5,261          5,584
Top cell area placed            700,785 um2    533,091 um2    527,878 um2
WNS placed                      -2.642 ns      -2.189 ns      +0.146 ns
TNS placed                      -507.0 ns      -8.8 ns        0.0 ns
Worst end                       frame control  u_chan0/rst_n  -
Overflow after placement        132,582        -              105,547
Die above 100% of routing       34.6%          -              35.7%
==============================  =============  =============  =============

The second run was not routed. The top's cell area at the floorplan was
457,183 um2 in the first two runs and 455,670 um2 in the third, whose
synthesis read the new constraints.

5 Not checked
=============

The clock tree was not built, so hold is not judged. The routing overflow
is the subject of run 3.
