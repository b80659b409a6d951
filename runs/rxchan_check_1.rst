.. =============================================================================
.. rxchan_check_1.rst : floorplan check on the placed partition
.. =============================================================================

=============================
rxchan Floorplan Check, Run 1
=============================

1 Run
=====

``flow/check_floorplan.tcl`` was run on the placed DEF of the partition with
the working tree of commit bf3e459, before that commit.

2 Failure
=========

The check passed on the DEF after global placement and failed on the placed
one:

.. code-block:: text

   FAIL scan chain 0 does not end on scan_out[0]
   scan chain 0 (clk): 103 flops
   FAIL scan chain 2 does not end on scan_out[2]
   scan chain 2 (clk): 519 flops
   FLOORPLAN CHECK FAILED: 1016 faults

Timing repair had put inverter pairs (``rebuffer1608``, an ``sg13g2_inv_1``)
between a flop's output and the next flop's scan data pin, and the check
followed chains through plain nets only.

3 Fix
=====

The check now follows a chain through buffers, delay cells and inverter
pairs, and accepts a link only with an even count of inversions.

=======================  ============  ============
Figure                   Before        After
=======================  ============  ============
Flops traced on chains   2,248         3,262
Chains ending on ports   2 of 4        4 of 4
Verdict                  fail          pass
=======================  ============  ============

A DEF with ``adc_sync`` moved to the north edge and one scan link cut fails
the check with both faults named. That file was made only for the test and
is not kept.
