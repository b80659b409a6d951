.. =============================================================================
.. rxchan_route_1.rst : partition clock tree, routing and GDS
.. =============================================================================

=====================================
rxchan Routing, Run 1
=====================================

1 Run
=====

The partition was taken from its placed database to GDS and routed views on
commit 4df14a9, through the new stages ``cts``, ``global_route``, ``route``,
``fill``, ``final``, ``gds`` and ``views``, with 4 threads a stage. The
outline stayed at the aspect of 100:209 that the top needs (530.88 x
1,103.76 um), and the placed result equalled run 4. From the clock tree on,
every stage loads the slow and the fast corner, so that repair sees setup at
the slow corner and hold at the fast one. Parasitics after detailed routing
are extracted with the platform's rules, which are nominal.

2 Results
=========

The following table gives the figures after each stage. Setup is at the slow
corner and hold at the fast corner, each with 5% derates and the
specification's uncertainty.

==================  ==========  ==========  ===========  ========  =====  ============
Stage               Wires       WNS (ns)    Hold (ns)    Overflow  DRC    Area (um2)
==================  ==========  ==========  ===========  ========  =====  ============
Placement           estimated   +0.869      +0.281 [1]   -         -      348,539
Clock tree          estimated   +0.768      +0.050       -         -      358,899
Global route        global      +0.776      +0.056       0         -      360,846
Detailed route      extracted   +0.876      +0.061       -         0      360,846
Final               extracted   +0.876      +0.061       -         0      360,846
==================  ==========  ==========  ===========  ========  =====  ============

[1] Ideal clocks at the slow corner.

Total negative slack is zero at every stage. The final worst paths were:

.. code-block:: text

   corner slow
   u_nco.u_cordic.g_iter[2].g_angle.z_out[1]$_DFF_PP0_/Q  u_nco.u_cordic.g_iter[4].g_angle.z_out[16]$_DFF_PP0_/D  0.876
   corner fast
   scan_in[2] (input)  u_config.command_data[13]$_DFF_PP0_/SCD  0.061

The worst hold path is a scan input, held to the 0.05 ns margin that repair
aims for. The utilization grew from 61% placed to 63%.

3 Clock tree
============

The tree of ``clk`` has 925 buffers for 3,262 sinks in six levels, with leaf
clusters of at most 8 sinks within 60 um. Its latency is 1.08 to 1.18 ns at
the slow corner, and the skew of the tree alone is 101 ps against a bound of
100 ps plus the allowance for routing. The 20 clock gates are reached about
0.6 ns before the last register, as expected for gates that sit above their
own leaf buffers.

A clock net is a leaf net when it reaches a register clock pin. The other
179 clock nets, from ``clk`` down to the inputs of the leaf buffers and the
outputs of the clock gates, carry the rule ``clock_double`` of twice the
minimum width and spacing. About 1.2 mm of that wire is tapered to the
default width where it meets a pin.

Repair after the tree, with the port budgets counted from the mean clock
arrival, added 37 hold buffers and resized 9 cells. No setup endpoint
failed.

4 Global route
==============

The first global route, with adjustments of 0.65 on Metal2 and 0.15 on
Metal3 and Metal4, ended with 2 tracks over the adjusted capacity on 2
Metal2 edges near (170, 1020) um. The edges still had free tracks, so the
route was accepted, but the target is no overflow at all. Metal2 at 0.60
removed it.

The following table compares the two.

============================  ===========  ===========
Figure                        Metal2 0.65  Metal2 0.60
============================  ===========  ===========
Overflow after all rounds     2            0
Tightest area                 99%          96%
Setup after repair            +0.511 ns    +0.776 ns
Hold after repair             +0.056 ns    +0.056 ns
============================  ===========  ===========

The final congestion table of the second route:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2           56696         19947           35.18%             0 /  0 /  0
   Metal3          151949         40099           26.39%             0 /  0 /  0
   Metal4          116432         29026           24.93%             0 /  0 /  0
   Total           325077         89072           27.40%             0 /  0 /  0

Design repair on the global routes buffered 269 nets against slew and
capacitance limits, and timing repair added 11 hold buffers. Antenna repair with a margin of 30% placed one diode, and no
antenna violation was left on the global routes.

5 Detailed route and GDS
========================

Detailed routing closed with no violation, on Metal2 to Metal4 with 609 mm
of wire and no antenna violation. Plain filler cells
(``sg13g2_fill_1`` to ``_8``) fill the rows, since the kit's decap cells
break rule M1.b. The GDS holds the kit's drawn cells in place of their LEF
abstracts, with pins on datatype 2 and labels on datatype 25 of each metal,
as the kit's stream map gives them.

6 Not checked
=============

The flow's own timing uses the nominal extraction rules. Sign-off times the
slow corner at 1.12 times and the fast corner at 0.88 times that
capacitance, and its figures are in ``rxchan_signoff_1.rst``.
