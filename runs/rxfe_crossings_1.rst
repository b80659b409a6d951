.. =============================================================================
.. rxfe_crossings_1.rst : first crossing check of the top
.. =============================================================================

=====================
rxfe Crossings, Run 1
=====================

1 Run
=====

The crossings check (``signoff run signoff/rxfe.toml --only crossings``) was
run on commit 63c8de4 with a synthesized top from the working tree, linked
against the placed partition's abstract in an outline with no placement.
The top was not placed yet, and its scan chains were not stitched.

2 Failures
==========

The first run listed every crossing as unknown and wrote drafts:

.. code-block:: text

   fail unlisted/func: 238 crossings with no [[crossing]] entry: dl_rst_n (asynchronous) to u_reset_dl.second_stage (dl_clk), ...

With entries from the drafts, the status copy into the TAP failed as a
qualified crossing:

.. code-block:: text

   fail qualified/u_control.u_crossing.mbist_status_snapshot: u_control.u_tap.dr_shift[0] takes
   u_control.u_crossing.mbist_status_snapshot with no select, enable or clock gate that follows
   from a listed synchroniser out of clk

The TAP captures the copy at Capture-DR, which the JTAG protocol keeps at
least 4 tck cycles after the copy is taken, so no synchronized select guards
it. The entry is now of the scheme ``other`` with that reason. An entry for
``rst_n`` into the partitions matched nothing in func mode, because the
partitions take the top's synchronized reset there, and was removed.

3 Result
========

The following table compares the runs.

=====================  ===========  ===========
Figure                 First run    Last run
=====================  ===========  ===========
Items passed           3 of 6       14 of 14
Unlisted, func         238          0
Unlisted, shift        5,471        0
=====================  ===========  ===========

The Gray coding of the FIFO pointers, the stability of held words and the
reset flush handshakes are not judged by this check and are left to the
testbench. The check must run again on the placed top once its chains are
stitched.
