.. =============================================================================
.. rxfe_release_5.rst : release run of both levels from a clean clone
.. =============================================================================

======================
rxfe Release, Run 5
======================

1 Run
=====

Run rxfe_release_5 is ``make signoff THREADS=7 SIGNOFF_THREADS=8
SIGNOFF_FLAGS=--record`` on a clean clone of commit 5623f77 with an empty
build folder, with the lock of the limits beside the clone. The run took
80 minutes. Its partition part is recorded as rxchan_signoff_13, and its
``runs/signoff.csv`` is the one committed. Its top layout is byte for byte
that of run J of ``runs/rxfe_route_8.rst`` (``6_final.def`` and
``6_final.gds``), and its partition layout that of release 1.3.
check-mbist-corners was run on run J's build (section 4).

The changes since rxfe_release_4 (commit 9874e91) are those of
``runs/rxfe_route_8.rst``:

- the partitions stand over a south band of three rows, whose lower two
  hold the 180 port buffers of the ADC inputs and bus outputs, fixed beside
  their pins, with the band's rows and supply drawn by the grid script;
- slew and load repaired once more after the timing repair at global
  route, with a 15% margin;
- in the ECO stage: setup repair by steps that change a few cells, slew and
  load repair after it, a buffer on each output over 1.0 ns of slew on a
  path still short, and router calls that go on from the router's own
  wires while they gain.

2 Results
=========

The following table gives the main figures against rxfe_release_4.

====================================  ==========================  ==========================
Figure                                rxfe_release_4 (9874e91)    rxfe_release_5 (5623f77)
====================================  ==========================  ==========================
rxchan verdict                        SIGNOFF PASS (28 checks)    SIGNOFF PASS (28 checks)
rxchan setup, hold (ns)               +0.350, +0.027              +0.350, +0.027
rxfe verdict                          SIGNOFF OPEN (29 pass)      SIGNOFF FAIL (28 pass)
rxfe setup, slow corner (ns)          +0.054                      +0.033
rxfe hold, fast corner (ns)           +0.056                      +0.034
Static drop of the top, VSS           0.691%                      0.951% (fails)
Global route after the clock tree     657 tracks (strips full)    316 tracks (strips full)
Router violations after last call     72 (all on supplies alone)  72 (all on supplies alone)
Routing faults at sign-off            0                           0
DRC faults                            0                           0
LVS shorts                            0                           0
Antenna nets                          0                           0
Slew faults, slow corner              14                          0
Load faults, slow corner              13                          1
Port buffers missing                  180                         0
Die (um)                              3,106.56 x 1,551.06         3,106.56 x 1,562.40
Top cell area (um2)                   605,614                     615,900
Wire length (m)                       3.905                       3.943
Power at the workload (mW)            189.2                       190.1
====================================  ==========================  ==========================

The rxfe verdict is SIGNOFF FAIL: ir fails, and electrical is open under
its pending row. The report's lines:

  fail drop/VSS: 0.95092 % (at most 0.8), 11.4 mV at u_chan0 (285, 555.66)

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
  max_cap14218/X 319.5 fF (at most 300)

The load fault is the same in mbist and shift. The drop fails because the
partitions, standing 11.34 um higher over the band, no longer reach the
lowest VSS strap on TopMetal2, which had fed their VSS pins straight from
the south taps. Commit 4be6ead widens that strap over the pins; its layout
is judged in ``runs/rxfe_signoff_6.rst``.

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
check-clock-width       FAIL        rxchan 134 nets pass; rxfe 16 of 789 nets carry
                                    7.88 to 18.26 um of default-width wire
check-em                FAIL        one segment of the solver's VDD current file, at a
                                    TopVia2 array on the VDD strip under the
                                    partitions, lay 0.12 um off every shape; run again
                                    with the check of commit 59ff5a3: PASS, worst
                                    TopMetal2 92.7% (VSS, the lowest strap beside the
                                    middle south tap)
check-ir                PASS        VSS 15.30 mV (63.7%), VDD 10.41 mV (43.4%) at
                                    1.25 x peak against 24.0 mV
check-flat-timing       FAIL        setup -0.032 ns in func and mbist at the slow
                                    corner, across the boundary (u_chan2's res_valid
                                    register to scan_out[10]); hold +0.024 ns
check-skew              FAIL        shift mode, slow corner: 25 port registers over
                                    0.800 ns from the mean, worst
                                    gen_queue[3].u_queue.gen_entry[4].entry[13] at
                                    0.928 ns (3.689 ns)
check-handoff           PASS        every set reads alone
power-table             FAIL        the check-em fault above; run again with the check
                                    of 59ff5a3: fails on the top's VSS drop at peak,
                                    11.411 mV against 9.6 mV
======================  ==========  ==================================================

4 Memory BIST corners
=====================

check-mbist-corners ran on the build of run J, whose top layout equals the
release run's (section 1), with the routed delays of both levels from the
scaled SPEF of each corner. Its result is in ``runs/rxfe_mbist_5.rst``.

5 Not run
=========

The release bars (``signoff run --release``) were not run, since the top
does not give SIGNOFF PASS.
