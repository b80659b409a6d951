.. =============================================================================
.. rxfe_signoff_6.rst : the top's sign-off on the layout of commit 4be6ead
.. =============================================================================

====================
rxfe Sign-off, Run 6
====================

1 Run
=====

Commit 4be6ead widens the lowest VSS strap over the partitions' VSS pins
after release run rxfe_release_5 failed on the top's static VSS drop. Its
floorplan equals that of 5623f77 outside the special nets, but the clock
tree step, which weighs the supply grid, came out different, so the
layout after it differs. The top was built in a working build with 7
threads (``make gds``; ECO passes: 714 and 69 nets touched, 72 router
violations, all on the partitions' supply pins; flow's final setup
+0.013 ns, hold +0.096 ns). ``signoff run signoff/rxfe.toml -j 12`` ran
on it whole, with the partition's verdict of rxfe_release_5 beside it,
and then the project checks of the top. It is not a clean-clone release
run, and the memory BIST with routed delays was not run on this layout.

2 Results
=========

The verdict is SIGNOFF OPEN: 29 checks pass, among them ir, routing, DRC,
LVS, antenna and slack; electrical is open under its pending row:

  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_chan3/test_mode
  3.049 ns (at most 2.507), _11353_/S 2.721 ns (at most 2.507)

The same two pins fail in mbist and shift, and ``u_chan3/test_mode`` at the
typical corner (2.537 ns). No load fault is left and the port buffer item
passes.

=================================  ===================================
Figure                             Value
=================================  ===================================
Setup, slow corner                 +0.119 ns
Hold, fast corner                  +0.025 ns
Static drop of the top at peak     VSS 8.534 mV (0.711%), VDD 7.585 mV
Top cell area                      618,329 um2
Wire length                        3.941 m
Power at the workload              190.1 mW
=================================  ===================================

3 Project checks
================

======================  ==========  ==================================================
Check                   Verdict     Figure
======================  ==========  ==================================================
check-clock-width       FAIL        rxchan 134 nets pass; rxfe 21 of 789 nets carry
                                    7.47 to 21.58 um of default-width wire
check-em                PASS        worst rxfe Metal1 rail 86.5% (VSS, the south
                                    band's rail under u_chan3), TopMetal2 62.5%
check-ir                PASS        VSS 11.70 mV (48.8%), VDD 10.36 mV (43.2%) at
                                    1.25 x peak against 24.0 mV
check-flat-timing       PASS        setup +0.071 ns, hold +0.024 ns; across the
                                    boundary +0.071 ns and +0.099 ns
check-skew              FAIL        func and mbist, slow and typical corners: 32 of
                                    the bus's first-stage registers over 0.300 ns,
                                    worst u_txp_pipe.txp_first[3] 0.470 ns; shift
                                    passes
power-table             PASS        every figure within its limit
======================  ==========  ==================================================

check-reset, check-scan, check-scan-top, check-mbist and check-handoff were
not run on this layout.
