.. =============================================================================
.. rxfe_route_1.rst : top layer shares, clock tree and detailed route
.. =============================================================================

===================
rxfe Routing, Run 1
===================

1 Run
=====

The top was built from commit 0ec2ae5 with placer seed 1 and taken on
through ``make rxfe.cts``, ``rxfe.global_route`` and ``rxfe.route`` on
commits ae9f3fe and 11545e2. Every stage ran on 4 threads at 7.35 ns, and
the detailed route on 8. The placement met timing at +1.035 ns, and at
+1.048 ns once the partition's routed views were read (section 3.1).

2 Layer shares
==============

The trial held back 65% of Metal2, 50% of Metal3 and 15% above and
overflowed by 54,441 tracks. These shares were chosen to speed up detailed
routing and are not a capacity rule. The placed top was therefore routed
globally with the platform's 0.05 on every layer and with a flat 0.15. The
following table gives the trials. Slack is the worst setup slack at the
slow corner on global routes.

===========================  ==============  ==========  ==========  ==========
Partition views              Share           Overflow    Worst edge  WNS (ns)
===========================  ==============  ==========  ==========  ==========
placed (0ec2ae5)             0.05            5,637       6 H, 4 V    +0.116
placed (0ec2ae5)             0.15            16,300      10 H, 6 V   +0.330
routed (ae9f3fe)             0.05            6,406       4 H, 4 V    +0.720
routed (ae9f3fe)             0.15            19,514      10 H, 8 V   +0.717
===========================  ==============  ==========  ==========  ==========

Neither share routes without overflow, and neither leaves only a few
hundred tracks. The overflow at 0.05 is spread thin over the whole die (no
200 um square holds more than 384 tracks of it), so 0.05 was taken into
``LAYER_ADJUSTMENTS`` and the routing stage keeps its overflow for the
detailed router (``ROUTE_OVERFLOW``). It did not meet the rule for taking
a share, and the detailed route below shows that it does not close.

3 Clock tree
============

3.1 Placed partition views
--------------------------

The first tree was built against the partition's placed views, as the
placement had been. Its report showed a tree far outside the partition's:

The tree of ``clk`` had 39 levels, a latency of 3.46 to 5.29 ns, a skew of
1.83 ns and a slew of up to 3.47 ns at a register. The clock path of each
partition ended in one heavily loaded buffer:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        1    8.326    2.702    1.940    6.429 v clkbuf_leaf_0_clk/X (sg13g2_buf_16)
                      2.750    0.304    6.733 v u_chan0/clk (rxchan)

A placed view has no tree, so its ``clk`` pin carries the load of the
whole clock net of the partition (8.65 pF) and no latency. Each partition
got a 2.7 ns slew, and every other sink was delayed by a chain of 19
``sg13g2_buf_2`` to match. The top now reads the routed views of ``make
rxchan.views`` (commit ae9f3fe). Their ``clk`` pin is 0.073 pF, and they
give the partition's own latency as ``max_clock_tree_path``, against which
the tree balances.

3.2 scan_en into the slow clocks
--------------------------------

With the routed views the worst path was ``scan_en`` into the SCE pins of
the downlink FIFO (-0.135 ns, TNS -22.8 ns). Because ``scan_en`` is timed
on ``clk``, the bound of one core period on the crossing from ``clk`` to
``dl_clk`` took precedence over its multicycle path. ``flow.sdc`` now gives
``scan_en`` into ``dl_clk`` and ``tck`` registers five core periods, for
the same reason as its multicycle path.

3.3 Results
-----------

The following table gives the three trees. Setup is at the slow corner and
hold at the fast corner, after repair with a hold margin of 0.1 ns.

=============================  ===========  =========  ==========  ==========  ============
Tree                           clk latency  WNS (ns)   TNS (ns)    Hold (ns)   Hold buffers
                               (ns)
=============================  ===========  =========  ==========  ==========  ============
Placed views                   3.46-5.29    -2.960     -932.8      +0.100      3,313
Routed views                   1.65-2.71    -0.135     -22.8       +0.100      2,579
Routed views, scan_en bound    1.62-2.69    +0.383     0.000       +0.008      1,755
=============================  ===========  =========  ==========  ==========  ============

The final tree of ``clk`` has 2,448 buffers for 5,902 sinks in 16 levels.
The tree alone has 154 ps of skew. The spread of 1.08 ns includes the
partitions' pins, which are reached early by their own latency. The
1,046 nets above the leaves carry the double-width rule. The worst hold
path ends at a bank input (``gen_bank[9]`` ``A_DIN[13]``, +0.008 ns), short
of the 0.1 ns margin that repair aims for. Sixty bank inputs of banks 4 and
5 exceed the 0.6 ns slew limit (up to 1.79 ns) on estimated wires. The top's
own cell area grew from 563,518 um2 placed to 633,995 um2.

4 Global route
==============

After the tree the routing stage overflowed by 17,299 tracks, three times
the placed trial. The following table gives its last congestion report.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          250107        100897           40.34%             0 /  2 / 6578
   Metal3          285711        154429           54.05%             3 /  0 / 690
   Metal4          286326        156947           54.81%             0 /  4 / 8425
   Metal5         1253783        309398           24.68%             3 /  0 / 1606
   Total          2075927        721671           34.76%             6 /  6 / 17299

Most of it is vertical, in the centre column and the streets beside it
(x = 1,000 to 2,000 um, y = 0 to 1,000 um). Repair on the global routes
added 470 hold buffers and 356 others. Setup went from -1.451 to +0.009 ns
and hold from -0.497 to -0.073 ns. Antenna repair left 28 violations.

The same tree was routed with other shares to see what the tree itself
costs. The following table gives the results after repair.

=============================  ==========  =========  ==========  ==========
Share                          Overflow    WNS (ns)   TNS (ns)    Hold (ns)
=============================  ==========  =========  ==========  ==========
0.05 (committed)               17,299      +0.009     0.000       -0.073
0.05, no clock net rule        19,183      -          -           -
0.15                           29,234      -1.410     -183.4      -0.058
none                           14,611      -0.355     -3.9        -0.211
=============================  ==========  =========  ==========  ==========

With no track held back the tree and its hold buffers still leave 14,611
tracks of overflow, against 2,175 before the tree. The double-width rule of
the clock nets is not the cause.

5 Detailed route
================

The detailed router did not converge. The following table gives its count
of violations after each iteration. The third run used 8 threads.

=================================  ===========  ===========  ===========  =========
Run                                Iteration 0  Iteration 1  Iteration 2  Wall time
=================================  ===========  ===========  ===========  =========
``make rxfe.route``, 8 threads     165,422      834,423      -            11 min
Without timing, 4 threads          163,924      914,953      -            12 min
Without timing, off the tracks     164,432      911,212      504,040      19 min
=================================  ===========  ===========  ===========  =========

The count rose fivefold in the first iteration, so the stage was stopped
there. The third run was allowed three iterations to see whether the count
falls back. It ended with 513,147 violations, and the router judged that
the count falls too slowly to reach zero, mostly because of wires over the
blocks. Fill, final timing and GDS were not run, and there is no DRC
count. After iteration 0 the violations were mostly shorts:

.. code-block:: text

   Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Cut Spacing          0    133      0     48      0    668      0
   Metal Spacing     3025      0   3048      0   5207      0  24533
   Short            13729      0  12436      0  12428      0  90057

The following table gives where the violations of a separate run of
iteration 0 lie, 147,172 of the 148,500 that its report lists.

=====================================  ==========  ==========
Region                                 All         Metal5
=====================================  ==========  ==========
Over the banks of the centre column    44,945      44,814
Partitions, channels and streets       30,686      14,034
North bank rows                        28,267      22,818
Band C                                 12,976      11,309
Band A                                 12,219      7,908
Centre band                            9,684       5,007
Lower centre bands                     8,395       5,591
=====================================  ==========  ==========

Over the centre column, Metal5 shorts lie within about 30 um of each
bank's pin edge, where wires leave the collar bands east and west over the
banks. Several nets are put on one Metal5 track for up to 220 um there. The
global router put only 1,606 tracks of its overflow on Metal5, so the
global and detailed routers disagree most on that layer, and the cause was
not found. Once the tracks overflow, the global router routes the upper
layers off them at the least pitch that their rules allow. Kept to the
tracks, it gave Metal4 244,903 tracks instead of 286,326, Metal5 the same
1,253,783, and 18,999 tracks of overflow instead of 17,299. A detailed
route that may also leave the tracks did no better (third row above).

At the end of the third run the violations had moved onto the blocks. Of
its 513,037 listed violations, 230,789 lie over the partitions, channels
and streets (most over ``u_chan2`` and ``u_chan1``, beside the centre
column), 145,989 over the north bank rows and 117,476 over the centre
column's banks. Of these, 136,995, 111,895 and 117,345 are on Metal5. The nets over the partitions are
mostly repair buffer nets and collar, configuration (``cfg_data``) and
lane wires that run east and west from the centre column.

Without leave to keep overflow, the global router stops and names the
tightest cut. The band between banks 4 and 5 (x = 1,166 to 1,937 um,
y = 706 to 785 um) must be crossed by 855 nets, against 576 tracks across
its edge. The wires of the bank columns need more room than the floorplan
gives them. The router's own messages of this run are kept in
``tools/README.rst``.

6 Not checked
=============

The detailed route did not finish, so the routed timing, hold at the bank
inputs on extracted wires, antennas, DRC, fill and GDS are open. Sign-off
still reads the partition's placed views (``signoff/rxfe.toml``), not the
routed views that the top's flow now uses. The equivalence of the top's
netlist after the tree was not proved.
