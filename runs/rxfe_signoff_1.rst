.. =============================================================================
.. rxfe_signoff_1.rst : first whole sign-off of the top
.. =============================================================================

========================
rxfe Sign-off, Run 1
========================

1 Run
=====

The top was built with ``make handoff`` on commit 0047699 and judged with
``signoff run signoff/rxfe.toml -j 12``, with the partition's run of commit
b8eb499 (rxchan_signoff_5, SIGNOFF PASS on the same partition GDS) beside
it. The run took 38 minutes, 24 of them in DRC. Its layout is the first
routing pass of ``runs/rxfe_route_2.rst``, which the router had left with
56,644 violations, so the layout checks were expected to fail. The verdict
was SIGNOFF FAIL: 22 checks passed, and gatesim, routing, antenna, drc,
lvs, parasitics, slack, electrical and record failed.

2 Results
=========

The following table gives the main figures of the run.

==============================  =====================  ==================
Figure                          Value                  Limit
==============================  =====================  ==================
Setup slack, func, slow         -0.822 ns              0
Setup slack, shift, slow        -1.030 ns (tdo)        0
Hold slack, all modes           +0.035 ns              0
Static IR drop                  8.76 mV, 0.73%         0.8%
Power at the workload           190.0 mW               -
Router violations (re-checked)  17,925                 0
DRC violations                  15,940                 0
Cells, all levels               81,077                 -
Top cells in synthesis          18,907                 26,000
==============================  =====================  ==================

Power counts each partition copy at the 39.56 mW of its own run, 158.2
mW of the 190.0 mW. Timing is the sign-off command's own, on its
extraction of the layout with its shorts, and is an estimate.

3 Failures and causes
=====================

The following lines come from the run's report.

.. code-block:: text

   FAIL  gatesim      9 of 18 items passed, 488 s
     fail synth/test=workload: fails from seed3: %Error: rxchan.sv:226: Assertion failed
       in rxfe_tb.dut.u_u_chan1.latency_check
   FAIL  slack        64 of 69 items passed, 322 s
     fail setup/func/slow_1p08V_125C: -0.82199 ns, gen_bank[12].u_collar/capture[20]$_DFF_PN0_/Q
       to u_drain.gen_buffer[1].entry[20]$_DFF_PP0_/D; 51 of 16123 endpoints miss
     fail output_setup/shift/slow_1p08V_125C: -1.0296 ns, u_control.u_tap.tdo$_DFF_NP0_/Q to tdo
   FAIL  electrical   16 of 28 items passed, 315 s
     fail slew/func/slow_1p08V_125C: 10 pins over; worst gen_bank[13].u_collar/u_sram.u_macro/A_DIN[45]
       0.631 ns (at most 0.5952)
   FAIL  drc          3 of 22 items passed, 2272 s
     fail rule/NW.b1: 4585 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
     fail rule/NBL.d: 261 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um'
   FAIL  lvs          8 of 11 items passed, 1009 s
     fail shorts: 488 shorts
   FAIL  antenna      0 of 1 items passed, 134 s
     fail nets: 132 nets break an antenna rule: adc0_data[0] on Metal5 at input1/A (ratio 202.91, at most 200.00)

The following table gives each failure, its cause and what followed.

============  =======================================  ==================================
Check         Cause                                    Followed
============  =======================================  ==================================
gatesim       From a random start, the partition's     The check starts at the first edge
              latency check judged reset_n and         that sees reset (commit 7c7570a).
              res_first before the first edge had      The synthesized netlists did not
              cleared them. The final netlist passed.  change.
slack, func   Read return of bank 12 (band A, west)    Open, with the routing of the top
              to the drain across band A, on a
              layout with shorts
slack, shift  tdo leaves on the falling edge of a      The TAP ports take the scan ports'
              40 ns tck and had the functional 20 ns   40% in shift mode (commit ac8471c)
              of the 50 ns TAP clock
electrical    Slew and load of bank inputs and long    Open, with the routing of the top
              nets in bands A and C
drc           Cells 1 um from a bank break the well    Cells keep 3.5 um from every bank
              rules NW.b1, NBL.d and NBL.c; the rest   (commit 7422e3f); the rest open
              are the router's shorts and spacings
routing       The router's shorts and two opens        Open, with the routing of the top
lvs           The router's shorts and two opens        Open, with the routing of the top
parasitics    The two open nets                        Open, with the routing of the top
antenna       Input wires that climb to Metal5 over    Open, with the routing of the top
              the partitions
record        The top had no row in runs/signoff.csv   The next whole run writes it
============  =======================================  ==================================

4 Passed
========

Design, size, structure, placement, grid, bench, crossings, equivalence,
macros, corners, coverage, RTL against the netlist, exceptions, clocks,
power, constraints, SDC, static IR drop, mutants, levels and goals passed.
The mutants left two survivors, the unreset sample register of the
deframer and the coefficient write condition of ``cfg_data``, as before.
