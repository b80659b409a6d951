.. =============================================================================
.. rxfe_mbist_3.rst : memory BIST with the routed delays of release 3
.. =============================================================================

==================
rxfe MBIST, Run 3
==================

1 Run
=====

``make -j2 check-mbist-corners CHECK_DIR=...`` was run in the working build
of commit 1a3e1d0, whose final netlists, DEF and scaled SPEF of both levels
equal those of the release run rxfe_release_3 byte for byte, the slow and
the fast corner side by side on one simulation thread each. The two took
100 minutes side by side. From this run on, each corner's SDF is written
from the SPEF scaled to that corner as sign-off scales it (commit f4f7cea),
where run 2 used the unscaled extraction at both corners. The zero-delay
run is part of the release run and passed.

2 Results
=========

The following table gives both corners.

======  ==============  ==================  ===========================  ========
Corner  SDF             Timing checks       Bench                        Verdict
======  ==============  ==================  ===========================  ========
fast    108,514 of      1 violation, at a   every bank passes, fails     PASS
        108,514 cells   synchronizer's      with INVERT, passes again
                        first stage
slow    108,514 of      2 violations, at    the same, with no bench      PASS
        108,514 cells   synchronizers'      error
                        first stages
======  ==============  ==================  ===========================  ========

The slow corner's bench lines:

.. code-block:: text

   interlock: INVERT 0, START in cycle 10861, BIST accesses in cycles 13848 to 34327 (20480 cycles), DONE 1 FAIL 0000000000000000 after 15 polls
   invert: INVERT 1, START in cycle 35942, BIST accesses in cycles 36085 to 56564 (20480 cycles), DONE 1 FAIL 1111111111111111 after 13 polls
   clean: INVERT 0, START in cycle 57194, BIST accesses in cycles 57337 to 77816 (20480 cycles), DONE 1 FAIL 0000000000000000 after 13 polls
   cycles: 86555 clk, 3 frames checked, 0 bench errors, 0 frame errors
   MBIST PASS

The timing check violations are setup checks of the first stages of
``u_crossing.u_start_sync`` and ``u_fifo.u_read_pointer_sync`` at the slow
corner and of ``u_crossing.u_snapshot_sync`` at the fast one, where an
asynchronous crossing lands, which the check allows.

The double core clock edge of bank 8 in the cycles where ``A_BIST_EN``
falls, which runs 1 and 2 found at the slow corner, does not occur on
these layouts. Its cause lies in the kit's model of the bank, which
selects the core clock between the delayed copies of ``A_CLK`` and
``A_BIST_CLK`` by ``A_BIST_EN`` without a check against the clocks
(``runs/rxfe_mbist_1.rst``). It depends on how far the negative timing
checks shift the two copies apart, so other delays can bring it back.
