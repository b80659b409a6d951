.. =============================================================================
.. rxchan_place_1.rst : first placement of the channel partition
.. =============================================================================

=======================
rxchan Placement, Run 1
=======================

1 Run
=====

The partition RTL with 12 filter taps was taken through synthesis, floorplan,
scan insertion, global placement, port buffering, repair and detailed
placement on commit a74f747 (``make rxchan.place``). Every stage ran with 4
threads, and a rebuild from a clean checkout (``make fresh``) gave a
byte-identical placed DEF.

2 Results
=========

Synthesis gave 16,204 cells, of which 15,999 are logic cells once 203 buffers
and 2 tie cells are left out. The following table gives the main figures.

==============================  ======================
Figure                          Value
==============================  ======================
Cells after synthesis           16,204
Registers                       3,262
Clock gates                     20
Cell area after synthesis       284,473 um2
Cell area with scan flops       331,874 um2
Core                            714.24 x 801.36 um
Die                             721.92 x 808.92 um
Utilization at floorplan        58.0%
Scan chains                     816, 815, 820, 811
Placed instances                17,961
Placed cell area                346,075 um2 (60.4%)
==============================  ======================

The core follows the 785:880 aspect of the plan at 58% of the scan cell area,
so it came out 9% smaller than the planned 785 x 880 um outline.

3 Timing
========

After repair of slew and fanout, 177 endpoints missed setup, the worst at
``u_decimator.high_i[44]``:

.. code-block:: text

       0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.057 |      -71.8 |    177 | u_decimator.high_i\[44\]$_DFF_PP0_/D
   final |     990 |    4304 |     1114 |      0 |     0 |    -0.0% |    0.511 |        0.0 |      0 | u_decimator.high_q\[20\]$_DFF_PP0_/D

Timing repair resized 4,304 cells and replaced 990 buffers by 1,114, and the
placed design meets 7.35 ns with ideal clocks. The worst paths run from the
mixer's tag pipeline into the decimator's accumulators.

=====================================  ====================================  ======  ========  ===========
Start                                  End                                   Stages  Slack     Arrival
=====================================  ====================================  ======  ========  ===========
``u_mixer.tag_stage[18]``              ``u_decimator.low_q[71]``             44      +0.561    6.205
``u_deframer.sample_slot[2]``          ``u_nco.phase_ring[23]``              36      +0.575    6.187
``u_mixer.out_q[5]``                   ``u_decimator.low_q[47]``             33      +0.580    6.181
``u_decimator.product_clear``          ``u_decimator.ring_q[28]``            41      +0.597    6.174
``u_nco.u_cordic.g_iter[4]...z_out``   ``u_nco.u_cordic.g_iter[6].x_out``    34      +0.605    6.152
=====================================  ====================================  ======  ========  ===========

The reset release from ``u_reset_sync.second_stage`` reaches the farthest
accumulator flop in 4.76 ns through 16 buffers, with 2.03 ns of recovery
slack.

4 Notes
=======

The margin of 0.56 ns must still cover clock skew and the difference between
placement estimates and extracted wires. If the clock tree takes it, the
mixer-to-accumulator paths above are the ones to split in the RTL.

Hold, clock tree, routing, overflow and DRC have not run. The placed timing
uses the flow's wire estimates, not extraction.
