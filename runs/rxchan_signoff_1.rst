.. =============================================================================
.. rxchan_signoff_1.rst : first whole sign-off of the routed partition
.. =============================================================================

=====================================
rxchan Sign-off, Run 1
=====================================

1 Run
=====

The routed partition of ``rxchan_route_1.rst`` was signed off whole with
``signoff run signoff/rxchan.toml -j 8``, on its routed DEF, its GDS and its
synthesized netlist, in the modes func and shift at the slow, typical and
fast corners. The run took 19.6 minutes of wall time. It ran in a clean export
of commit 635e78d, with the layout built from the same files.

A first attempt in the working tree was stopped after about three minutes.
The partition is tested where it stands in the top, and the top's RTL held
uncommitted edits in which a collar port had been renamed, so the bench did
not build:

.. code-block:: text

   ERROR power        0 of 1 items passed, 137 s
           error run: the bench does not build: %Error-PINNOTFOUND: rtl/rxfe/rxfe.sv:408:8: Pin not found: 'read_data'

2 Results
=========

Every check passed but ``record``, which needs the figures of an earlier
whole run to compare with:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 232 s
   PASS  drc          3 of 3 items passed, 1174 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rxchan: run once with --record, and commit it
   SIGNOFF FAIL rxchan (not signed off): 27 passed; failed: record; not applicable: frozen, macros, rebuilt, levels, goals, faults

The following table gives the main figures of the run.

=================================  ====================  ======================
Figure                             Value                 Limit
=================================  ====================  ======================
Setup, func, slow                  +0.881 ns             0
Hold, func and shift, fast         +0.050 ns             0
Hold, func and shift, slow         +0.209 ns             0
Output hold, fast                  +0.155 ns             0
Clock latency, slow                1.021 ns              -
Skew of port registers, slow       0.032 ns              0.3 ns
Clock slew, typical                58 ps                 150 ps
Worst fanout                       8                     8
Static drop, VDD and VSS           0.052%, 0.037%        0.8%
Power on the workload              38.2 mW               -
Router violations, DRC markers     0, 0                  0
LVS opens and shorts               0, 0                  0
Cell area, utilization             360,846 um2, 62.9%    -
=================================  ====================  ======================

The worst setup path runs through the CORDIC angle
(``g_iter[2].g_angle.z_out[1]`` to ``g_iter[4].g_angle.z_out[16]``). The worst
hold path in both modes is ``scan_in[2]`` to the scan input of
``u_config.command_data[13]``, which the flow padded to its hold margin of
0.05 ns and which sign-off reads at 0.0503 ns with minimum RC.

3 Fix
=====

Nothing in the partition failed, so the fix was to record the figures. A
second whole run with ``--record`` wrote them to ``runs/signoff.csv``, on a
clean export of commit 5caf6db. The commits between the two runs changed the
top's RTL and bench, and nothing in the partition's RTL, constraints or
layout scripts, and the layout was rebuilt to the same DEF. The second run
passed in 15.8 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 945 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxchan: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The following table compares the two runs.

==============================  ===============  ===============
Figure                          Run 1 (635e78d)  Run 2 (5caf6db)
==============================  ===============  ===============
Verdict                         FAIL             PASS
Checks passed                   27               27
record                          error            written
Setup slack                     +0.881 ns        +0.881 ns
Hold slack                      +0.050 ns        +0.050 ns
Power                           38.2 mW          38.2 mW
Frame latency on the bench      8 cycles         6 cycles
==============================  ===============  ===============

The frame latency is the top's own figure, measured by the bench that the
partition is tested in, and it moved with the top's drain buffer.

A third whole run on commit 8ccb941, with the recorded figures committed,
passed every check that applies, ``record`` among them:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rxchan: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The partition therefore has no open row in ``signoff/pending``.

4 Weak points
=============

The following points passed but are worth watching:

* Hold at the fast corner is +0.050 ns, exactly the margin that repair aims
  for, on ``scan_in[2]``. Flat timing at the top can read a few picoseconds
  worse, and it has not run.
* The record holds bench figures of the top, so a change of the top's RTL
  can fail the partition's ``record`` check with no change in the partition.
* 8 mutants survived (86.7% caught, 80% of the control mutants), among them
  the clear of the sticky sync error and the saturation bound of
  ``res_data``.
* The RTL comparison rests on random cycles for 314 of its 9,826 points in
  the decimator's partial sums.
* The DRC ran without the density rules, and the router's checker held the
  clock nets of the doubled rule to the default spacing.
* The crossing entry of ``rst_n`` in shift mode is listed with its reason and
  not verified.
