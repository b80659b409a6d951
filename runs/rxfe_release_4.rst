.. =============================================================================
.. rxfe_release_4.rst : release run of both levels from a clean clone
.. =============================================================================

======================
rxfe Release, Run 4
======================

1 Run
=====

Run rxfe_release_4 is ``make signoff THREADS=7 SIGNOFF_THREADS=8
SIGNOFF_FLAGS=--record`` on a clean clone of commit e5b2a94 with an empty
build folder, with the lock of the limits beside the clone. Commit e5b2a94
changes only the pending list after 9874e91, so the layouts are those of
9874e91. The run took 85 minutes, with the working build's layout run
beside it for its first 23. Its partition part is recorded as
rxchan_signoff_12, and its ``runs/signoff.csv`` is the one committed. Its
top layout is byte for byte that of the working build of the same commit
(``6_final.def``) and of run P of ``runs/rxfe_route_7.rst``, and its
partition layout that of release 1.2. check-mbist-corners was run on the
working build (section 4).

The changes since rxfe_release_3 (commit 1a3e1d0) are those of
``runs/rxfe_route_7.rst``:

- Metal5 blocked over the partitions' north strips below their pin row
  and over the upright banks' pin edges;
- the ECO stage in two passes, each repairing setup and hold on its own
  extraction without cell moves or hold padding beyond the margin, with
  locked cells, clock nets kept in the rounds and 0.03 ns of setup margin
  in the last pass;
- the constraints read again on the extraction in the ECO and final
  stages;
- the default spacing on the top's double-width clock rule.

2 Results
=========

The following table gives the main figures against rxfe_release_3.

====================================  ==========================  ==========================
Figure                                rxfe_release_3 (1a3e1d0)    rxfe_release_4 (9874e91)
====================================  ==========================  ==========================
rxchan verdict                        SIGNOFF PASS                SIGNOFF PASS (28 checks)
rxchan setup, hold (ns)               +0.350, +0.027              +0.350, +0.027
rxfe verdict                          SIGNOFF FAIL (stale rows)   SIGNOFF OPEN (29 pass)
rxfe setup, slow corner (ns)          -0.004 (1 end)              +0.054
rxfe hold, fast corner (ns)           +0.099                      +0.056
Global route after the clock tree     291 tracks                  657 tracks (strips full)
Router violations after last call     104 (72 on supplies alone)  72 (all on supplies alone)
Routing faults at sign-off            32 Metal5 shorts            0
DRC faults                            0                           0
LVS shorts                            4                           0
Antenna nets                          0                           0
Slew faults, slow corner              2                           14
Load faults, slow corner              11                          13
Port buffers missing                  180                         180
Top cell area (um2)                   615,419                     605,614
Wire length (m)                       3.949                       3.905
Power at the workload (mW)            189.3                       189.2
====================================  ==========================  ==========================

The rxfe verdict is SIGNOFF OPEN: 29 checks pass, and electrical is open
under its pending row. Routing, LVS and slack pass in every mode and
corner, so their pending rows were taken off before the run. The
electrical items that fail are the port buffers and these:

  fail slew/func/slow_1p08V_125C: 14 pins over; worst _15055_/A1 2.942 ns
  (at most 2.507), ANTENNA_19/A 2.942 ns (at most 2.507)

  fail capacitance/func/slow_1p08V_125C: 13 pins over; worst
  u_chan2/res_data[25] 448.5 fF (at most 300), u_chan2/res_data[28]
  385.6 fF (at most 300)

The load faults are 5 at the typical and 2 at the fast corner, on the same
nets. They lie on ``u_chan2``'s result outputs into the result queue and on
the cells behind them. The blocked strips lengthened these nets, and the
ECO stage does not repair slew and load, since that repair left 142
routing violations on signal nets (``runs/rxfe_route_7.rst``, section 4).
Against release 1.2 the electrical check has more faults on fewer nets.

3 Project checks
================

The following table gives the project's own checks of the run.

======================  ==========  ==================================================
Check                   Verdict     Figure
======================  ==========  ==================================================
check-reset             PASS        both levels, RTL and netlists
check-scan              PASS        4 chains, longest 828 flops
check-scan-top          PASS        24 chains, longest 957 flops, only tdo off them
check-mbist             PASS        zero delay, every bank passes, then fails with
                                    INVERT
check-clock-width       FAIL        rxchan 134 nets pass; rxfe 6 of 700 nets carry
                                    7.47 to 14.53 um of default-width wire
check-em                PASS        worst rxfe Metal1 cell pin segment 91.9% (VDD, a
                                    clock buffer's pin in band A), TopMetal2 65.0%
check-ir                PASS        VSS 11.39 mV (47.5%), VDD 10.45 mV (43.5%) at
                                    1.25 x peak against 24.0 mV
check-flat-timing       PASS        setup +0.055 ns, +0.096 ns across the boundary;
                                    hold +0.019 ns at the fast corner, +0.066 ns
                                    across the boundary
check-skew              FAIL        shift mode, slow corner: 41 of bank 15's collar
                                    registers over 0.800 ns from the mean, worst
                                    0.890 ns (write_sample[19] at 3.555 ns); func and
                                    mbist within 0.300 ns (worst 0.257 ns)
check-handoff           PASS        every set reads alone
power-table             PASS        ``runs/rxfe_power_4.rst``
======================  ==========  ==================================================

In shift mode every scan flop counts as a port register and the bound is
2% of the 40 ns shift period. In rxfe_release_3 the top's latest register
stood at 3.043 ns and 0.406 ns from the mean. Here the clock of bank 15's
collar arrives at up to 3.555 ns. The cause was not traced; the changes
that touch that tree are the blocked pin edge of bank 15, whose collar
lies in band C, and the default spacing of the clock rule.

4 Memory BIST corners
=====================

check-mbist-corners ran on the working build of commit 9874e91, whose top
layout equals the release run's (section 1), with the routed delays of
both levels from the scaled SPEF of each corner. It passes at the fast
and the slow corner, with one timing check violation, at a synchronizer's
first stage at the slow corner (``runs/rxfe_mbist_4.rst``).

5 Not run
=========

The release bars (``signoff run --release``) were not run, since the top
does not give SIGNOFF PASS.
