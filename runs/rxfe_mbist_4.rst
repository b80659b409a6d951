.. =============================================================================
.. rxfe_mbist_4.rst : memory BIST with the routed delays of release 4
.. =============================================================================

==================
rxfe MBIST, Run 4
==================

1 Run
=====

``make -j2 check-mbist-corners CHECK_DIR=...`` was run in the working build
of commit 9874e91, whose top layout equals that of the release run
rxfe_release_4 byte for byte and whose partition layout equals that of
release 1.2, the slow and the fast corner side by side on one simulation
thread each. The two took 152 minutes, the first hour of them beside the
release run and ten minutes beside a CI run. Each corner's SDF is written from
the SPEF scaled to that corner as sign-off scales it. The zero-delay run
is part of the release run and passed.

2 Results
=========

The following table gives both corners.

======  ==============  ==================  ===========================  ========
Corner  SDF             Timing checks       Bench                        Verdict
======  ==============  ==================  ===========================  ========
fast    106,952 of      none                every bank passes, fails     PASS
        106,952 cells                       with INVERT, passes again
slow    106,952 of      1 violation, at a   the same, with no bench      PASS
        106,952 cells   synchronizer's      error
                        first stage
======  ==============  ==================  ===========================  ========

The slow corner's bench lines:

.. code-block:: text

   interlock: INVERT 0, START in cycle 10861, BIST accesses in cycles 13848 to 34327 (20480 cycles), DONE 1 FAIL 0000000000000000 after 15 polls
   invert: INVERT 1, START in cycle 35942, BIST accesses in cycles 36085 to 56564 (20480 cycles), DONE 1 FAIL 1111111111111111 after 13 polls
   clean: INVERT 0, START in cycle 57194, BIST accesses in cycles 57336 to 77815 (20480 cycles), DONE 1 FAIL 0000000000000000 after 13 polls
   cycles: 86555 clk, 3 frames checked, 0 bench errors, 0 frame errors
   MBIST PASS

The one timing check violation is a setup check of the first stage of
``u_control.u_fifo.u_read_pointer_sync`` at the slow corner, where an
asynchronous crossing lands, which the check allows. In the clean run the
BIST's accesses start one cycle earlier at the slow corner than at the
fast one (cycle 57336 against 57337), after the same START cycle. The
start request crosses from the TAP's clock into the core clock between
the two, and the difference was not traced further.

The double core clock edge of bank 8 in the cycles where ``A_BIST_EN``
falls, which runs 1 and 2 found at the slow corner, does not occur on
these layouts either. It depends on how far the negative timing checks
shift the kit model's two clock copies apart (``runs/rxfe_mbist_1.rst``),
so other delays can bring it back.
