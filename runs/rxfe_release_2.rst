.. =============================================================================
.. rxfe_release_2.rst : release run of both levels from a clean clone
.. =============================================================================

======================
rxfe Release, Run 2
======================

1 Run
=====

Run rxfe_release_2 is ``make signoff THREADS=8 SIGNOFF_THREADS=12
SIGNOFF_FLAGS=--record`` on a clean clone of commit 5950be5 with an empty
build folder and an empty home folder, as for rxfe_release_1. It took 71
minutes. Its partition part is recorded as rxchan_signoff_10, and its
``runs/signoff.csv`` is the one committed.

The clone's folder had no lock of the limits beside it, so ``lock`` was
not applicable in that run. ``signoff run --only lock`` was then run on
both configurations of the same clone with the lock beside it, each with
its own output folder, and passed for both levels.

The changes since rxfe_release_1 (commit 0abe53d) are:

- each partition's clk pin gets two buffers after the clock tree, so
  that its registers meet the mean of the top's registers
  (``runs/rxfe_skew_1.rst``);
- rxchan keeps 0.15 ns of hold margin on its ADC inputs;
- the EM check measures a segment between two pin shapes at the shapes
  that cover it (``runs/rxfe_em_1.rst``).

The EM check and the power table were changed after the run (commits
692c6f1, 1cb41bc and d6a6514). No change touches a layout input, and both
checks were run again with them on this run's sign-off folders
(section 3).

2 Results
=========

The following table gives the main figures against rxfe_release_1.

==============================  ===============  ===============  ==========
Figure                          0abe53d          5950be5          Limit
==============================  ===============  ===============  ==========
rxchan verdict                  PASS, 28         PASS, 27 and     -
                                                 lock
rxfe verdict                    OPEN, 24 passed  OPEN, 23 passed  -
                                                 and lock
rxchan setup, hold              +0.438, +0.050   +0.350, +0.027   0, 0
rxfe setup, worst mode          -1.311 ns        -1.448 ns        0
rxfe hold, worst mode           -0.053 ns        -0.189 ns        0
rxfe recovery, slow             -1.001 ns        -0.652 ns        0
rxfe static drop VDD, VSS       0.531%, 0.673%   0.531%, 0.673%   0.8%
Power at the workload           189.6 mW         189.5 mW         -
Router violations (re-checked)  13,656           12,500           0
Sign-off shorts (routing)       9,604            9,569            0
DRC violations                  3,811            2,688            0
LVS shorts                      247              222              0
Antenna nets                    79               83               0
Top cell area                   608,283 um2      604,780 um2      -
==============================  ===============  ===============  ==========

rxchan's hold figure is now its ``adc_sync`` input in shift mode at the
fast corner, +0.027 ns against the 0.15 ns margin, so +0.177 ns against
the port budget that the top assumes. Its setup figure is again its bus
output port's.

The top's stages in the release run gave these figures:

=====================  ==============================================
Stage                  Figures
=====================  ==============================================
Placement              setup +0.458 ns
Clock tree             8 partition clock buffers; setup +0.089 ns,
                       hold +0.084 ns (an ADC port, ``adc2_sync``)
Global route           1,381 tracks over after the tree; after repair
                       7% of the die asks more than detailed routing
                       can fill, up to 153% near (1886.4, 1368.0) um;
                       setup -0.586 ns, hold -0.059 ns
Detailed route         10,951 violations and 89 antenna violations
                       after the last call
Final                  setup -0.858 ns (TNS -15.2 ns), hold +0.053 ns
=====================  ==============================================

The global overflow is that of rxfe_release_1 (1,372 tracks) within the
spread between placements, so the route is no closer to closing; the
router's count after its last call fell from 15,101 to 10,951 with the
changed placement. Sign-off gives SIGNOFF OPEN for rxfe, with routing,
antenna, drc, lvs, slack and electrical open in signoff/pending. Its
main lines:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.4484 ns (at least 0),
     u_control.u_mbist.bist_address[3]$_DFF_PP0_/Q to
     gen_bank[11].u_collar/local_address[3]$_DFF_PN0_/D; 224 of 15999 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.18903 ns (at least 0),
     gen_queue[1].u_queue.gen_entry[2].entry[38]$_DFF_PP0_/Q to
     u_control.u_config.row_seen[19]$_DFFE_PP0P_/SCD; 136 of 15974 endpoints miss
   fail recovery/func/slow_1p08V_125C: -0.65247 ns (at least 0),
     u_reset_core.second_stage$_DFF_PN0_/Q to
     gen_queue[0].u_queue.gen_entry[3].entry[12]$_DFF_PP0_/RESET_B; 228 of 6057 endpoints miss

The worst hold path is a scan path with no cell between the two
registers, whose capture clock runs 0.43 ns later than its launch clock:
two buffers on the way to the configuration registers take 0.24 and
0.22 ns at the fast corner. The global router took the non-default rule
off 266 clock nets to ease congestion (GRT-0273), so the clock wires
follow the detours of the unfinished route. The flow's own extraction
of the same layout reads the worst hold at +0.053 ns.

Of the 12,500 router violations that sign-off re-checks, 9,569 are shorts
and 5,788 of those are on Metal5. The DRC faults are Metal2 to Metal5
spacing faults of the same route (M2.b 777, M4.b 794, M5.b 530, M3.b 487
and 100 more). The worst antenna ratio is 1,093.8 on Metal3 into
``load_slew798`` (net795). The electrical faults at the slow corner are
14 slew faults, the worst 2.701 ns at ``u_chan0/cfg_data[9]``, and 22 load
faults, the worst 408.3 fF at ``_11408_/Y``. The electrical check also
fails its ``port_buffers`` item, as it did in rxfe_release_1: 180 ports,
the 52 ADC inputs and the 128 bus outputs, meet a partition pin with no
buffer between, since these nets are kept without port buffers (rxfe
Design Review, row B6). The pending row of rxfe_release_1 did not name
this item; it does now.

3 Own checks
============

The following table gives the checks of the release run, with the
checks of commit 1cb41bc on the same sign-off folders beside them where
they differ.

====================  ========  =============================================
Check                 Verdict   Figure
====================  ========  =============================================
check-reset           PASS      no control output unknown after reset
check-scan            PASS      4 chains of the routed partition
check-scan-top        PASS      24 chains of the routed top with the
                                partition's netlist
check-mbist           PASS      zero delay, every bank passes and fails
                                with INVERT
check-clock-width     PASS      134 partition nets and 887 top nets above
                                the leaves on the double-width rule
check-em              FAIL,     at 5950be5: 100.1% on a bus register's VDD
                      PASS      finger; at 1cb41bc: rails 62.8%, cell pin
                                segments 52.5%, Metal5 83.3%, TopVia1 97.1%;
                                rxchan 48.7% and 29.4%
check-ir              PASS      VDD 8.84 mV, VSS 11.12 mV of 24.0 mV at 1.25
                                times peak, both levels
check-flat-timing     FAIL      setup -1.451 ns at the slow corner (-1.270 ns
                                across the boundary); hold -0.189 ns at the
                                fast corner inside the top (-0.014 ns across
                                the boundary)
check-skew            FAIL      34 clk port registers over 300 ps at the
                                slow corner and 22 at the typical one, worst
                                ``u_reset_core.second_stage`` at 0.341 ns;
                                the fast corner passes
check-handoff         PASS      both hand-off sets read alone in every mode
                                and corner
power-table           FAIL,     at 5950be5: the Metal1 cell pin figure of
                      PASS      check-em; at 1cb41bc: every figure within
                                its limit, taps within their rail's current
====================  ========  =============================================

The power table generated with the script of commit d6a6514 is
``runs/rxfe_power_2.rst``.
The memory BIST with routed delays runs apart
(``runs/rxfe_mbist_2.rst``).

4 Skew
======

The partitions' registers now lie within -0.12 to +0.01 ns of the
combined mean at the slow corner, where they were 0.04 to 0.19 ns below
it. What is left over is two groups of the top's own port registers,
late within the top's tree:

.. code-block:: text

   top u_reset_core     2   +0.341 +0.341  over 2
   top u_txp_pipe     128   +0.091 +0.335  over 32
   top u_drain         41   +0.111 +0.133
   u_chan0..3        ~220   -0.121 +0.006

The balance is made after the clock tree, on placement estimates. From
there to sign-off's extraction the top's registers moved 0.33 ns later
and the partitions' 0.20 to 0.27 ns, since the top's clock wires follow
the unfinished route and sign-off reads the slow corner at its maximum
RC. The flow's own extraction of this layout, at nominal RC, passed
with 0.275 ns (``runs/rxfe_skew_1.rst``).
