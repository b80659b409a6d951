.. =============================================================================
.. rxchan_signoff_4.rst : partition sign-off after the bench and power window
.. =============================================================================

=====================================
rxchan Sign-off, Run 4
=====================================

1 Run
=====

The partition was rebuilt from a clean export of commit 043216f with
``make rxchan.gds rxchan.views`` and signed off whole with
``signoff run signoff/rxchan.toml -j 6 --record``. Since run 3 the
testbench gained the partition's sync-error, CLEAR, saturation and
test-mode checks, and both sign-off configurations count power over the
workload's steady frames (figures ``steady_start_ns`` and
``steady_end_ns``), so the recorded figures had to be written again.

2 Results
=========

.. code-block:: text

   PASS  slack        39 of 39 items passed, 532 s
   PASS  rtl          6 of 6 items passed, 1015 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxchan: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The following table compares the figures with run 3.

==============================  ===============  ===============
Figure                          Run 3 (8ccb941)  Run 4 (043216f)
==============================  ===============  ===============
Setup slack                     +0.881 ns        +0.919 ns
Hold slack                      +0.050 ns        +0.051 ns
Power                           38.2 mW          39.6 mW
Static drop, worst rail         0.052%           0.065%
Cell area                       360,846 um2      361,684 um2
Utilization                     62.9%            63.1%
Router violations               0                0
==============================  ===============  ===============

Power and drop rose because the steady frames are busier than the whole
run, which now ends with quieter checks. The layout moved a little because
the shared placement script changed for the top; nothing in the partition's
RTL or constraints changed.

3 Open
======

The RTL comparison still rests on random cycles for 317 of 9,826 points
in the decimator's partial sums, and the hold margin at the fast corner is
+0.051 ns.
