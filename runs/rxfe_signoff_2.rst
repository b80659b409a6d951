.. =============================================================================
.. rxfe_signoff_2.rst : whole sign-off of the top after the DRC and IR fixes
.. =============================================================================

====================
rxfe Sign-off, Run 2
====================

1 Runs
======

After run 1 the top was built with ``make handoff`` and judged whole three
more times, each with ``signoff run signoff/rxfe.toml`` on 10 to 14 threads.
The partition's own run beside them was rxchan_signoff_6 (commit 7422e3f,
SIGNOFF PASS, the same GDS and RTL). The following table gives the runs.

==========  ========================  ==========  ===========================
Commit      Change before it          Verdict     Note
==========  ========================  ==========  ===========================
7422e3f     3.5 um bank halo          stopped     the partition's run was
                                                  rebuilt beside it, so LVS
                                                  found no signed-off
                                                  partition; VDD drop 0.94%
20620e0     bus inputs in the         FAIL        well faults between
            corridors' middle                     back-to-back banks
58840f6     banks one row apart,      FAIL        this record's figures,
            taps on the 5 nm grid                 written to runs/signoff.csv
==========  ========================  ==========  ===========================

The run on 58840f6 took 35 minutes. Its verdict lists routing, antenna,
drc, lvs, parasitics, slack and electrical as failed, and 23 checks as
passed.

2 Results
=========

The following table gives the main figures of the runs on 20620e0 and
58840f6.

==============================  ================  ================  ==========
Figure                          20620e0           58840f6           Limit
==============================  ================  ================  ==========
Setup slack, worst mode         -0.922 ns         -3.385 ns         0
Hold slack, worst mode          -0.345 ns         -0.379 ns         0
Static IR drop                  0.759%            0.775%            0.8%
Power at the workload           191.4 mW          191.5 mW          -
Router violations (re-checked)  19,468            19,699            0
DRC violations                  15,931            12,689            0
Port skew of clk                0.679 ns          0.204 ns          0.5 ns
==============================  ================  ================  ==========

Timing is read on an extraction of a layout with shorts and opens and is an
estimate. The worst setup path of 58840f6 runs through a net of the
unfinished route with a 5.2 ns slew:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -3.3846 ns (at least 0),
     gen_bank[10].u_collar/bist_expect$_DFF_PN0_/Q to gen_bank[10].u_collar/bist_fail$_DFFE_PN0P_/D;
     49 of 16123 endpoints miss, by 15.56 ns in all
   fail hold/func/fast_1p32V_m40C: -0.3298 ns (at least 0),
     gen_queue[0].u_queue.gen_entry[5].entry[38]$_DFF_PP0_/Q to
     gen_queue[0].u_queue.gen_entry[1].entry[38]$_DFF_PP0_/SCD; 32 of 16099 endpoints miss
   fail output_setup/shift/slow_1p08V_125C: -1.0936 ns (at least 0),
     u_control.u_tap.tdo$_DFF_NP0_/Q to tdo

3 Causes and fixes
==================

The bank halo of 3.5 um removed the NBL.c and NBL.d faults of run 1 and
most NW.b1 faults. The 4,202 NW.b1 faults of 20620e0 lay between banks that
stood back to back, whose wells meet at their shared edge, and are gone on
58840f6, where such banks stand one row apart. The 32 off-grid faults of
the supply taps went with taps at exact sixths of the die.

On 7422e3f the 64 bus input buffers of the west corridor, which toggle
every cycle at peak load, stood packed at the corridor's end beside bank 11,
on a rail fed 43 um away, and VDD dropped 0.94%. With the bus inputs in the
corridors' middle 200 um the drop is 0.775%.

tdo changes on the falling edge of tck, and the functional budget of 20 ns,
kept in shift mode where tck runs at 40 ns, left it nothing. In shift mode
the TAP ports now take the scan ports' 40% of the period and tdo 40% of its
half period, in the constraints and in the sign-off configuration; section
5 gives the check of that change.

The rest of the DRC, LVS, antenna, parasitics, routing, slack and
electrical failures follow from the unfinished detailed route, as in run 1,
and stand in signoff/pending.

4 Own checks
============

The project's checks ran on the layouts and runs of 58840f6 (the MBIST
simulation on the final netlist of 976772c, whose flow differs only in the
bank placement). The following table gives their results.

====================  ========  =============================================
Check                 Verdict   Figure
====================  ========  =============================================
check-scan            PASS      4 chains of the routed partition
check-scan-top        PASS      24 chains of the routed top with the
                                partition's netlist
check-reset           PASS      no control output unknown after reset
check-mbist           PASS      no bank fails, every bank fails with INVERT
check-clock-width     PASS      147 partition nets and 989 top nets above the
                                leaves on the double-width rule
check-ir              PASS      VDD 12.6 mV of 24.0 mV (52.5%) at 1.25 times
                                peak, both levels
check-em              FAIL      rxchan passes at 93.5%; 9 current segments of
                                the top match no via of its layout
check-flat-timing     FAIL      setup -3.386 ns, hold -0.378 ns inside the
                                top; across the partition boundary +0.038 ns
                                setup and +0.054 ns hold
check-skew            FAIL      34 clk port registers of the top more than
                                300 ps from the mean, worst 0.403 ns
====================  ========  =============================================

The clock width and scan checks read a layout whose routing is not
finished, so the wires that they judge may change once it is.

5 tdo budget
============

``signoff run signoff/rxfe.toml --only slack,sdc`` on commit 1ded78f, with
the layout of 58840f6 unchanged (equal DEF and GDS), gives:

.. code-block:: text

   OPEN  slack        58 of 69 items passed, 156 s
   PASS  sdc          31 of 31 items passed, 379 s

The three shift-mode tdo items pass, and the setup and hold misses of
section 2 remain.

6 Not checked
=============

The top is not signed off. Its layout checks cannot pass before its
routing closes, and its timing figures are estimates until then. The EM
check of the top stops on 9 via segments that it cannot place and gives no
figure for the top.
