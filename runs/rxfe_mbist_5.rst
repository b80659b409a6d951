.. =============================================================================
.. rxfe_mbist_5.rst : memory BIST with the routed delays of release 5
.. =============================================================================

==================
rxfe MBIST, Run 5
==================

1 Run
=====

``make -j2 check-mbist-corners CHECK_DIR=...`` was run on the build of run
J of ``runs/rxfe_route_8.rst`` (commit 5623f77), whose top layout equals
that of the release run rxfe_release_5 byte for byte and whose partition
layout equals that of release 1.3, the slow and the fast corner side by
side on one simulation thread each. The two took 104 and 109 minutes,
beside the release run and the runs of commit 4be6ead. Each corner's SDF
is written from the SPEF scaled to that corner as sign-off scales it. The
zero-delay run is part of the release run and passed. The layout of
commit 4be6ead, whose clock tree and routing differ, was not simulated.

2 Results
=========

The following table gives both corners.

======  ==============  ==================  ===========================  ========
Corner  SDF             Timing checks       Bench                        Verdict
======  ==============  ==================  ===========================  ========
fast    107,634 of      none                every bank passes, fails     PASS
        107,634 cells                       with INVERT, passes again
slow    107,634 of      1 violation, at a   the same, with no bench      PASS
        107,634 cells   synchronizer's      error
                        first stage
======  ==============  ==================  ===========================  ========

The slow corner's bench lines:

.. code-block:: text

   interlock: INVERT 0, START in cycle 10861, BIST accesses in cycles 13848 to 34327 (20480 cycles), DONE 1 FAIL 0000000000000000 after 15 polls
   invert: INVERT 1, START in cycle 35942, BIST accesses in cycles 36085 to 56564 (20480 cycles), DONE 1 FAIL 1111111111111111 after 13 polls
   clean: INVERT 0, START in cycle 57194, BIST accesses in cycles 57336 to 77815 (20480 cycles), DONE 1 FAIL 0000000000000000 after 13 polls
   MBIST PASS

The one timing check violation is a setup check, short by 65 ps, of the
first stage of ``u_control.u_fifo.u_read_flush.u_acknowledge_sync`` at
the slow corner, where an asynchronous crossing lands, which the check
allows. As in run 4, the clean run's BIST accesses start one cycle
earlier at the slow corner than at the fast one after the same START
cycle.
