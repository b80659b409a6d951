.. =============================================================================
.. rxfe_release_6.rst : release run of both levels from a clean clone
.. =============================================================================

======================
rxfe Release, Run 6
======================

1 Run
=====

Run rxfe_release_6 is ``make signoff THREADS=7 SIGNOFF_THREADS=8
SIGNOFF_FLAGS=--record`` on a clean clone of commit 1ab78c6 with an empty
build folder, with the lock of the limits beside the clone. While the
layouts were built, the clone was moved on to commit fd63257, which
changes only ``signoff/pending``, the README and a run record, so the
sign-off runs read the pending list of fd63257 and every layout input is
that of 1ab78c6. The run took 110 minutes. Its partition part is recorded
as rxchan_signoff_14, and its ``runs/signoff.csv`` is the one committed.
Its top layout is byte for byte that of the working build of
``runs/rxfe_route_9.rst`` (``6_final.def`` and ``6_final.gds``), and its
partition layout that of release 1.3. check-mbist-corners was run on the
working build (section 4).

The changes since rxfe_release_5 (commit 5623f77) are:

- the register path's mend of commit b005987 (README, RTL freeze) and the
  bench's cases for it;
- the lowest VSS strap widened over the partitions' VSS pins (4be6ead);
- the power window of both levels ending before the ADC syncs move, and
  the top's supply sources on the taps' stubs at the die edge;
- the outline of release 1.4 held for the new netlist, and a third ECO
  pass (``runs/rxfe_route_9.rst``).

2 Results
=========

The following table gives the main figures against rxfe_release_5 and the
top's sign-off on the layout of 4be6ead.

====================================  ==================  ==================  ==================
Figure                                rxfe_release_5      rxfe_signoff_6      rxfe_release_6
                                      (5623f77)           (4be6ead)           (1ab78c6)
====================================  ==================  ==================  ==================
rxchan verdict                        PASS (28)           -                   PASS (28)
rxchan setup, hold (ns)               +0.350, +0.027      -                   +0.350, +0.027
rxchan power (mW)                     40.40               -                   40.42
rxchan static drop, VSS               0.069%              -                   0.069%
rxfe verdict                          FAIL (28 pass)      OPEN (29 pass)      PASS (30)
rxfe setup, slow corner (ns)          +0.033              +0.119              +0.076
rxfe hold, fast corner (ns)           +0.034              +0.025              +0.060
Static drop of the top, VSS           0.951% (fails)      0.711%              0.713%
Static drop of the top, VDD           -                   0.632%              0.602%
Slew and load faults                  0 and 1             2 and 0             0 and 0
Routing, DRC, LVS, antenna faults     0                   0                   0
Top cell area (um2)                   615,900             618,329             610,428
Wire length (m)                       3.943               -                   3.888
Power at the workload (mW)            190.1               190.1               191.0
====================================  ==================  ==================  ==================

Both levels give SIGNOFF PASS: rxchan with 28 checks and rxfe with 30,
among them lock, levels, equiv, slack, electrical, ir, routing, drc and
lvs. The power window now ends at 146,825 ns, where it ended at
167,775 ns. The worst drop terminals are:

.. code-block:: text

   drop/VDD: 0.60208 % (at most 0.8), 7.23 mV at gen_bank[7].u_collar/_0376_ (1890.6, 733.015)
   drop/VSS: 0.713 % (at most 0.8), 8.56 mV at output310 (3105.3, 7.865)

The worst electrical pins are within their limits:

.. code-block:: text

   slew/func/slow_1p08V_125C: 0 pins over; worst gen_bank[13].u_collar/u_sram.u_macro/A_ADDR[4] 0.5681 ns (at most 0.5952)
   capacitance/func/slow_1p08V_125C: 0 pins over; worst gen_bank[8].u_collar/_265_/X 295 fF (at most 300)

``record`` was not applicable, since the run renewed ``runs/signoff.csv``.
The release bars (``signoff run --release``) were not run.

3 Project checks
================

The following table gives the project's own checks of the run.

======================  ==========  ==================================================
Check                   Verdict     Figure
======================  ==========  ==================================================
check-reset             PASS        both levels, RTL and netlists
check-scan              PASS        4 chains, longest 828 flops
check-scan-top          PASS        24 chains, longest 958 flops, only tdo off them
check-mbist             PASS        zero delay, every bank passes, then fails with
                                    INVERT, then passes again
check-clock-width       FAIL        rxchan 134 nets pass; rxfe 22 of 908 nets carry
                                    7.88 to 60.17 um of default-width wire
check-em                PASS        worst rxfe Metal1 rail 86.7% (VSS, the south
                                    band at 2,581.56 um), TopMetal2 62.9% (VSS)
check-ir                PASS        VSS 11.73 mV (48.9%), VDD 9.91 mV (41.3%) at
                                    1.25 x peak against 24.0 mV
check-flat-timing       PASS        setup +0.037 ns in func and mbist at the slow
                                    corner, across the boundary; hold +0.060 ns at
                                    the fast corner (+0.089 ns across the boundary)
check-skew              FAIL        func and mbist, slow corner: 33 port registers
                                    over 0.300 ns from the mean, all of them the
                                    drain's output registers, worst
                                    u_drain.out_data[3] at 0.334 ns; typical, fast
                                    and shift pass
check-handoff           PASS        every set reads alone
power-table             PASS        every figure within its limit
======================  ==========  ==================================================

The drain's output registers sit behind the drain's output clock gate,
under which the tree builder put three levels of buffers for 33
registers (one buf_8, four buffers and eight leaf buffers), 0.66 ns of
latency after the gate at the slow corner on the flow's extraction. A
trial took out the middle level in the last ECO pass of a copy of the
working build (the buf_8 then drove the eight leaf buffers), and the
layout was taken to GDS and through sign-off's timing, electrical, ir and
LVS items, which passed (setup +0.039 ns and hold +0.091 ns in the flow's
final report). check-skew then found 17 registers over, worst
u_drain.out_data[5] at 0.366 ns: the buf_8 drove 0.306 pF over the
registers' spread, and the wire delay to the leaf buffers took up what
the level had cost. The trial was not kept. The eight clock nets that
the width check names are among the 265 whose double-width rule the
global router dropped to relieve congestion (``GRT-0273``).

4 Memory BIST corners
=====================

check-mbist-corners ran on the working build, whose top layout equals the
release run's (section 1), with the routed delays of both levels from the
scaled SPEF of each corner. Its result is in ``runs/rxfe_mbist_6.rst``.
