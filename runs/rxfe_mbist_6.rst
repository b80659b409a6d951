.. =============================================================================
.. rxfe_mbist_6.rst : memory BIST with the routed delays of release 6
.. =============================================================================

==================
rxfe MBIST, Run 6
==================

1 Run
=====

``make -j2 check-mbist-corners CHECK_DIR=...`` was run on the working
build of ``runs/rxfe_route_9.rst`` (commit 1ab78c6), whose top layout
equals that of the release run rxfe_release_6 byte for byte and whose
partition layout equals that of release 1.3, the slow and the fast corner
side by side on one simulation thread each. The two took 99 and 102
minutes, beside the release run. Each corner's SDF is written from the
SPEF scaled to that corner as sign-off scales it. The zero-delay run is
part of the release run and passed.

2 Results
=========

The following table gives both corners.

======  ==============  ====================  ===========================  ========
Corner  SDF             Timing checks         Bench                        Verdict
======  ==============  ====================  ===========================  ========
fast    107,653 of      3 violations, all at  every bank passes, fails     PASS
        107,653 cells   synchronizer first    with INVERT, passes again
                        stages
slow    107,653 of      5 violations, all at  the same, with no bench      PASS
        107,653 cells   synchronizer first    error
                        stages
======  ==============  ====================  ===========================  ========

The bench lines are the same at both corners:

.. code-block:: text

   interlock: INVERT 0, START in cycle 10861, BIST accesses in cycles 13848 to 34327 (20480 cycles), DONE 1 FAIL 0000000000000000 after 15 polls
   invert: INVERT 1, START in cycle 35942, BIST accesses in cycles 36085 to 56564 (20480 cycles), DONE 1 FAIL 1111111111111111 after 13 polls
   clean: INVERT 0, START in cycle 57194, BIST accesses in cycles 57337 to 77816 (20480 cycles), DONE 1 FAIL 0000000000000000 after 13 polls
   MBIST PASS

Every timing check violation is a setup check of a synchronizer's first
stage, where an asynchronous crossing lands, which the check allows: the
downlink FIFO's read and write pointer synchronizers and its read flush
acknowledge, and the status snapshot's synchronizer. The slow corner's
report:

.. code-block:: text

   u_control.u_fifo.u_read_pointer_sync.first_stage[0]    $setup
   u_control.u_fifo.u_write_pointer_sync.first_stage[0]   $setup
   u_control.u_fifo.u_read_pointer_sync.first_stage[2]    $setup
   u_control.u_fifo.u_write_pointer_sync.first_stage[1]   $setup
   u_control.u_crossing.u_snapshot_sync.first_stage       $setup
