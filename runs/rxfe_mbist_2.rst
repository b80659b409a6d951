.. =============================================================================
.. rxfe_mbist_2.rst : memory BIST with the routed delays of release 2
.. =============================================================================

==================
rxfe MBIST, Run 2
==================

1 Run
=====

``make -j2 check-mbist-corners CHECK_DIR=...`` was run in the clone of the
release run rxfe_release_2 (commit 5950be5) on its final netlists and
routed SPEF, the slow and the fast corner side by side on one thread
each, as in ``runs/rxfe_mbist_1.rst``. The two took 98 minutes side by
side. The
zero-delay run is part of the release run and passed.

2 Results
=========

The following table gives both corners.

======  ==============  =============  ===========================  ========
Corner  SDF             Timing checks  Bench                        Verdict
======  ==============  =============  ===========================  ========
fast    106,827 of      0 violations   every bank passes, fails     PASS
        106,827 cells                  with INVERT, passes again
slow    106,827 of      0 violations   the same, with 3 errors of   FAIL
        106,827 cells                  bank 8's core clock
======  ==============  =============  ===========================  ========

The slow corner fails as on the layouts of 0abe53d, in the same cycles
but one:

.. code-block:: text

   ERROR bank 8: clock edge of cycle 34331 follows cycle 34331
   ERROR bank 8: clock edge of cycle 56568 follows cycle 56568
   ERROR bank 8: clock edge of cycle 77819 follows cycle 77819
   cycles: 86555 clk, 3 frames checked, 3 bench errors, 0 frame errors

In the cycle where ``A_BIST_EN`` falls after each BIST run, bank 8's core
clock in the kit's model takes two rising edges. The model selects its
core clock between the delayed copies of ``A_CLK`` and ``A_BIST_CLK`` by
``A_BIST_EN``, which no timing check holds against the clocks, and the
negative timing checks shift the two copies apart although both pins
hang on one buffer (``runs/rxfe_mbist_1.rst``). No memory enable is
active in that cycle, and every bank passes and fails as it should. The
partition clock buffers of this release did not change it.
