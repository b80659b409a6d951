.. =============================================================================
.. rxfe_release_3.rst : release run of both levels from a clean clone
.. =============================================================================

======================
rxfe Release, Run 3
======================

1 Run
=====

Run rxfe_release_3 is ``make signoff THREADS=7 SIGNOFF_THREADS=8
SIGNOFF_FLAGS=--record`` on a clean clone of commit 1a3e1d0 with an empty
build folder and its own home folder, with the lock of the limits beside the
clone. It took 76 minutes. Its partition part is recorded as
rxchan_signoff_11, and its ``runs/signoff.csv`` is the one committed. Its
layouts of both levels are byte for byte those of the working build of the
same commit (``6_final.def``, ``6_final.v`` and the scaled SPEF of each
corner), on which check-mbist-corners was run beside it (section 4).

The changes since rxfe_release_2 (commit 5950be5) are those of
``runs/rxfe_route_6.rst``:

- six banks turned in three facing pairs in the gap, two at its foot, the
  hub in the head of the gap and the drain's read OR fenced beside the
  drain, with the cut budget given the turned arrangement;
- Metal5 held back along the partitions' north strips and the bank rows'
  pin edges in global routing;
- antenna repair after detailed routing;
- extraction with the technology LEF's via resistances and parasitics read
  scaled by corner, as sign-off extracts, for every stage and for the
  partition's timing views;
- an ECO stage that repairs setup and hold on the route's extraction and
  then reroutes the nets left in routing violations;
- placer seed 1.

The EM check and the power table were changed after the run (commit
d64debb), and both were run again with them on the run's sign-off folders.

2 Results
=========

The following table gives the main figures against rxfe_release_2.

====================================  ==========================  ==========================
Figure                                rxfe_release_2 (5950be5)    rxfe_release_3 (1a3e1d0)
====================================  ==========================  ==========================
rxchan verdict                        SIGNOFF PASS                SIGNOFF PASS (28 checks)
rxchan setup, hold (ns)               +0.350, +0.027              +0.350, +0.027
rxfe verdict                          SIGNOFF OPEN                SIGNOFF FAIL (see below)
rxfe setup, slow corner (ns)          -1.448 (224 ends)           -0.004 (1 end)
rxfe hold, fast corner (ns)           -0.189                      +0.099
rxfe recovery (ns)                    -0.652                      met
Global route after the clock tree     1,381 tracks                291 tracks
Router violations after last call     10,951                      104 (72 on supplies alone)
Routing faults at sign-off            12,500 (9,569 shorts)       32 Metal5 shorts (29 shorts)
DRC faults                            2,688                       0
LVS shorts                            222                         4
Antenna nets                          83                          0
Slew faults, slow corner              14                          2
Load faults, slow corner              22                          11
Port buffers missing                  180                         180
Top cell area (um2)                   604,780                     615,419
Wire length (m)                       3.935                       3.949
Power at the workload (mW)            189.5                       189.3
====================================  ==========================  ==========================

The rxfe verdict is FAIL only because the pending rows of antenna and drc
still stood in the clone, and nothing failed under them: sign-off's
antenna and DRC items of the layout all passed ("nothing fails under the
pending row ...: remove the row"). Both rows are removed on the main line,
which makes the same run's verdict OPEN, with routing, lvs, slack and
electrical open. With the main line's pending rows copied into the clone,
``signoff run --only antenna`` with its own output folder passed (1 of 1
items); the DRC check, which took 37 minutes, was not run again.

The routing faults lie where ``u_chan2``'s north pins meet bank 13's collar
and the east corridor:

  fail rules/Short/Metal5: 32 in build/signoff/rxfe/routing/violations.txt:
  _00465_ and net8016 at 2305.805 1084.440 um, _04455_ and net1438 at
  2290.450 1079.400 um, _04455_ and net1446 at 2420.760 1080.660 um and 29
  more

The setup miss is one endpoint:

  fail setup/func/slow_1p08V_125C: -0.003846 ns (at least 0),
  gen_queue[2].u_queue.fifo_count[1]$_DFFE_PP0P_/Q to
  gen_queue[2].u_queue.head_entry[35]$_DFF_PP0_/D; 1 of 15999 endpoints
  miss, by 0.003846 ns in all

3 Project checks
================

The following table gives the project's own checks of the run.

======================  ==========  ==================================================
Check                   Verdict     Figure
======================  ==========  ==================================================
check-reset             PASS        both levels, RTL and netlists
check-scan              PASS        4 chains, longest 828 flops
check-scan-top          PASS        24 chains, longest 957 flops, only tdo off them
check-mbist             PASS        zero delay, 86,555 cycles, 3 frames checked
check-clock-width       FAIL        rxchan 134 nets pass; rxfe 11 of 700 nets carry
                                    7.98 to 30.30 um of default-width wire
check-em                FAIL, PASS  with the check of 1a3e1d0, 151.1% on Metal5
                                    segments inside the turned banks' via pads held at
                                    minimum width; with d64debb, which measures them
                                    across the pad, 11.2% there, and the top passes
check-ir                PASS        VSS 11.37 mV (47.4%), VDD 10.42 mV (43.4%) at
                                    1.25 x peak against 24.0 mV
check-flat-timing       FAIL        setup -0.006 ns inside the top, +0.069 ns across
                                    the boundary; hold +0.063 ns
check-skew              PASS        clk port registers within 0.215 ns of the mean at
                                    the slow corner (u_drain.out_data[6]), 0.169 ns at
                                    the typical and 0.151 ns at the fast one
check-handoff           PASS        every set reads alone
power-table             FAIL, PASS  as check-em (``runs/rxfe_power_3.rst``)
======================  ==========  ==================================================

With the check of d64debb the top's worst EM figures are 65.0% on TopMetal2,
62.7% on Metal1 cell pin segments, 61.9% on Metal1 rails and 61.1% on the
turned banks' Metal4 via pads. Given the same run with every segment's
current ten times higher, the check fails, the Metal5 via pads at 112.0%.

4 Memory BIST corners
=====================

check-mbist-corners ran on the working build of commit 1a3e1d0, whose
layouts equal the release run's (section 1), with the routed delays of
both levels from the scaled SPEF of each corner. It passes at the fast and
the slow corner, with timing check violations only at synchronizer first
stages (``runs/rxfe_mbist_3.rst``).

5 Not run
=========

The release bars (``signoff run --release``) were not run, since the top
does not give SIGNOFF PASS.
