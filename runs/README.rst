.. =============================================================================
.. README.rst : table of implementation runs
.. =============================================================================

===================
Implementation Runs
===================

1 Runs
======

Each run is named after its level, stage and number, and records the commit
that it ran on. Setup and hold figures come from the slow corner with 5%
derates, 0.22 ns setup and 0.05 ns hold uncertainty. Before the clock tree the
clocks are ideal, so hold figures are not yet meaningful. Runs that decided
something have a record of their own.

The following table lists the runs.

===================  =======  ================  =========  ==========  =========  ========  =======  ============
Run                  Commit   Stage             WNS (ns)   TNS (ns)    Hold (ns)  Overflow  DRC      Area (um2)
===================  =======  ================  =========  ==========  =========  ========  =======  ============
rxchan_synth_1       a74f747  synthesis         -0.886     -66.33      -          -         -        284,473
rxchan_place_1       a74f747  floorplan         -          -           -          -         -        331,874
rxchan_place_1       a74f747  repair, before    -1.057     -71.8       -          -         -        -
rxchan_place_1       a74f747  placement         +0.561     0.000       +0.282     -         -        346,075
rxchan_place_2       cc47831  synthesis         -1.181     -100.20     -          -         -        284,266
rxchan_place_2       cc47831  floorplan         -          -           -          -         -        331,669
rxchan_place_2       cc47831  repair, before    -1.794     -127.5      -          -         -        -
rxchan_place_2       cc47831  placement         +0.514     0.000       +0.284     -         -        347,184
rxchan_place_3       6fdde1f  synthesis         -0.988     -75.40      -          -         -        284,242
rxchan_place_3       6fdde1f  floorplan         -          -           -          -         -        331,643
rxchan_place_3       6fdde1f  repair, before    -1.206     -109.0      -          -         -        -
rxchan_place_3       6fdde1f  placement         +0.802     0.000       +0.281     -         -        350,306
rxchan_place_3       6fdde1f  global route      +0.822     0.000       -          0         -        350,306
rxchan_early_1       9cdd133  early sign-off    -          -           -          -         -        -
rxchan_early_2       beb58f5  early sign-off    -          -           -          -         -        -
rxchan_check_1       bf3e459  floorplan check   -          -           -          -         -        -
rxfe_crossings_1     63c8de4  crossings         -          -           -          -         -        -
rxfe_floorplan_1     7a93d34  floorplan         -          -           -          -         -        457,183
rxfe_place_1         7a93d34  global route,     -          -           -          100,184   -        457,183
                              global placement
rxfe_place_1         7a93d34  global route,     -9.27      -           -          249,180   -        683,827
                              placement
rxchan_place_4       8a9d0c0  floorplan         -          -           -          -         -        332,440
rxchan_place_4       8a9d0c0  placement         +0.869     0.000       +0.281     -         -        348,539
rxfe_place_2         0a97f67  placement         -2.642     -507.0      -          -         -        700,785
rxfe_place_2         0a97f67  global route      -1.923     -262.1      -          132,582   -        700,785
rxfe_place_2         f2a9f89  placement         -2.189     -8.8        -          -         -        533,091
rxfe_place_2         da4e84f  placement         +0.146     0.000       -          -         -        527,878
rxfe_place_2         da4e84f  global route      -1.364     -23.8       -          105,547   -        527,878
rxfe_place_3         77bf1e9  placement         -0.365     -2.4        -          -         -        531,739
rxfe_place_3         77bf1e9  global route      -0.987     -29.1       -          104,169   -        531,739
rxfe_place_3         0edc170  placement         -0.052     -0.1        -          -         -        542,132
rxfe_place_3         0edc170  global route      -0.458     -3.3        -          81,439    -        542,132
rxfe_place_3         51af1dc  floorplan         -          -           -          -         -        483,095
rxfe_place_3         51af1dc  placement         +0.521     0.000       -          -         -        549,531
rxfe_place_3         51af1dc  global route      -0.447     -2.3        -          63,918    -        549,531
rxfe_place_4         9e1cbbf  placement         +0.442     0.000       -          -         -        573,156
rxfe_place_4         9e1cbbf  global route      +0.389     0.000       -          57,214    -        573,156
rxfe_place_4         44206fd  placement         -0.158     -1.8        -          -         -        559,850
rxfe_place_4         44206fd  global route      -0.359     -1.6        -          53,398    -        559,850
rxfe_place_5         01aca72  placement         +1.035     0.000       -          -         -        563,860
rxfe_place_5         01aca72  global route      +0.660     0.000       -          54,441    -        563,860
rxchan_route_1       4df14a9  clock tree        +0.768     0.000       +0.050     -         -        358,899
rxchan_route_1       4df14a9  global route,     +0.511     0.000       +0.056     2         -        360,004
                              Metal2 at 0.65
rxchan_route_1       4df14a9  global route      +0.776     0.000       +0.056     0         -        360,846
rxchan_route_1       4df14a9  detailed route    +0.876     0.000       +0.061     -         0        360,846
rxchan_signoff_1     635e78d  sign-off          +0.881     0.000       +0.050     -         0        360,846
rxchan_signoff_2     5caf6db  sign-off          +0.881     0.000       +0.050     -         0        360,846
rxchan_signoff_3     8ccb941  sign-off          +0.881     0.000       +0.050     -         0        360,846
rxchan_signoff_4     043216f  sign-off          +0.919     0.000       +0.051     -         0        361,684
rxchan_signoff_5     b8eb499  sign-off          +0.919     0.000       +0.051     -         0        361,684
rxchan_signoff_6     7422e3f  sign-off          +0.919     0.000       +0.051     -         0        361,684
rxchan_signoff_7     a0d3c9f  sign-off          +0.919     0.000       +0.051     -         0        361,684
rxfe_route_1         0ec2ae5  global route,     +0.116     0.000       -          5,637     -        563,518
                              shares 0.05
rxfe_route_1         0ec2ae5  global route,     +0.330     0.000       -          16,300    -        563,518
                              shares 0.15
rxfe_route_1         ae9f3fe  placement         +1.048     0.000       -          -         -        563,518
rxfe_route_1         ae9f3fe  clock tree        +0.383     0.000       +0.008     -         -        633,995
rxfe_route_1         11545e2  global route      +0.009     0.000       -0.073     17,299    -        650,925
rxfe_route_1         11545e2  detailed route,   -          -           -          -         -        650,925
                              stopped
rxfe_route_2         f94adbf  global route      -0.095     -0.188      -0.060     5,455     -        -
rxfe_route_2         0047699  placement         +0.478     0.000       -          -         -        561,611
rxfe_route_2         0047699  clock tree        +0.792     0.000       +0.100     -         -        606,753
rxfe_route_2         0047699  global route      +0.442     0.000       +0.079     4,847     -        625,491
rxfe_route_2         0047699  detailed route,   -0.185     -0.185      +0.083     -         56,644   625,491
                              first pass
rxfe_signoff_1       0047699  sign-off          -1.030     -           +0.035     -         15,940   625,491
rxfe_route_2         7422e3f  placement         +0.670     0.000       -          -         -        558,222
rxfe_route_2         7422e3f  clock tree        +0.854     0.000       +0.100     -         -        615,343
rxfe_route_2         7422e3f  global route      +0.675     0.000       -0.045     5,449     -        630,128
rxfe_route_2         7422e3f  detailed route,   +0.258     0.000       +0.027     -         96,885   630,128
                              first pass
rxfe_route_2         58840f6  global route      -1.617     -11.178     +0.050     6,033     -        628,483
rxfe_route_2         58840f6  detailed route,   -1.654     -3.229      +0.018     -         103,848  628,483
                              first pass
rxfe_signoff_2       20620e0  sign-off          -0.922     -           -0.345     -         15,931   638,656
rxfe_signoff_2       58840f6  sign-off          -3.385     -           -0.379     -         12,689   628,483
rxfe_route_3         de35dae  placement         +0.525     0.000       -          -         -        552,088
rxfe_route_3         de35dae  clock tree        +0.534     0.000       +0.100     -         -        600,949
rxfe_route_3         de35dae  global route      -0.426     -0.657      -0.026     2,900     -        614,545
rxfe_route_3         de35dae  detailed route,   -0.716     -8.272      +0.055     -         66,459   614,545
                              three passes
rxfe_signoff_3       a0d3c9f  sign-off          -1.572     -           -0.048     -         15,177   614,543
rxfe_route_3         1b07bbe  placement         +0.525     0.000       -          -         -        552,088
rxfe_route_3         1b07bbe  clock tree        +0.463     0.000       +0.100     -         -        597,419
rxfe_route_3         1b07bbe  global route      -1.428     -2.911      -0.063     3,771     -        606,872
rxfe_route_3         1b07bbe  detailed route,   -0.842     -7.026      -0.030     -         28,635   606,872
                              six calls
rxfe_signoff_4       a88a1a0  sign-off          -1.321     -           -0.185     -         6,487    606,870
rxfe_route_3         6aec2db  placement         -2.274     -15.326     -          -         -        554,252
rxfe_route_3         6aec2db  clock tree        +0.218     0.000       +0.041     -         -        592,211
rxfe_route_3         6aec2db  global route      -0.721     -4.877      -0.093     2,615     -        603,589
rxfe_route_3         6aec2db  detailed route,   -0.895     -22.285     +0.013     -         22,533   603,589
                              six calls
rxfe_signoff_5       7c349f3  sign-off          -1.493     -           -0.102     -         4,378    603,589
rxfe_route_4         75085c7  global route      -          -           -          1,393     -        -
rxfe_route_4         75085c7  detailed route,   -0.748     -1.761      +0.063     -         13,044   -
                              six calls
rxchan_signoff_8     a037db1  sign-off          +0.438     0.000       +0.050     -         0        364,747
rxfe_signoff_6       a037db1  sign-off          -1.311     -           -0.053     -         3,821    608,283
rxfe_release_1       0abe53d  placement         +0.434     0.000       -          -         -        546,154
rxfe_release_1       0abe53d  clock tree        +0.472     0.000       +0.079     -         -        589,587
rxfe_release_1       0abe53d  global route      -0.283     -0.395      -0.106     1,372     -        608,283
rxfe_release_1       0abe53d  detailed route,   -0.854     -28.509     +0.049     -         15,101   608,283
                              calls of three
                              passes
rxchan_signoff_9     0abe53d  sign-off          +0.438     0.000       +0.050     -         0        364,747
rxfe_release_1       0abe53d  sign-off          -1.311     -           -0.053     -         3,811    608,283
rxfe_skew_1          5950be5  clock tree        +0.089     0.000       +0.084     -         -        590,032
rxfe_skew_1          5950be5  detailed route,   -0.858     -15.222     +0.053     -         10,951   604,776
                              calls of three
                              passes
rxchan_signoff_10    5950be5  sign-off          +0.350     0.000       +0.027     -         0        364,680
rxfe_release_2       5950be5  sign-off          -1.448     -           -0.189     -         2,688    604,780
rxfe_route_5         49fb73e  global route,     -0.858     -4.866      +0.074     1,000     -        615,831
                              seed 1
rxfe_route_5         49fb73e  global route,     -1.095     -11.158     +0.100     741       -        611,756
                              seed 2
rxfe_route_5         49fb73e  global route,     -0.657     -10.239     -0.097     1,135     -        612,414
                              seed 3
rxfe_route_5         a2b6c5a  global route,     -0.272     -0.272      +0.093     1,059     -        612,815
                              seed 1
rxfe_route_5         a2b6c5a  global route,     +0.295     0.000       +0.093     988       -        600,330
                              seed 2
rxfe_route_5         a2b6c5a  global route,     +0.329     0.000       +0.100     596       -        606,291
                              seed 3
rxfe_route_5         681b4c8  global route,     -0.209     -0.326      +0.066     189       -        619,385
                              seed 1
rxfe_route_5         681b4c8  global route,     +0.289     0.000       +0.100     152       -        603,957
                              seed 2
rxfe_route_5         681b4c8  global route,     -0.364     -0.639      +0.100     104       -        613,261
                              seed 3
rxfe_route_5         23ae81c  global route,     -0.884     -0.884      +0.077     1,730     -        598,587
                              seed 1
rxfe_route_5         23ae81c  global route,     +0.004     0.000       +0.038     2,365     -        603,734
                              seed 2
rxfe_route_5         23ae81c  global route,     +0.079     0.000       +0.037     1,523     -        598,641
                              seed 3
rxfe_route_6         eb52506  global route      +0.161     -           +0.100     197       -        -
rxfe_route_6         eb52506  detailed route    -0.183     -0.593      +0.075     -         146      -
rxfe_route_6         1a3e1d0  global route,     -0.031     -0.031      +0.093     291       -        599,739
                              seed 1
rxfe_route_6         1a3e1d0  detailed route    -1.486     -35.480     -0.020     -         133      -
rxfe_route_6         1a3e1d0  ECO stage, final  -0.095     -0.245      +0.101     -         104      615,419
rxchan_signoff_11    1a3e1d0  sign-off          +0.350     0.000       +0.027     -         0        364,680
rxfe_release_3       1a3e1d0  sign-off          -0.004     -           +0.099     -         0        615,419
rxfe_route_7         9874e91  global route,     -0.032     -0.032      +0.100     657       -        603,139
                              seed 1
rxfe_route_7         9874e91  detailed route    -0.922     -30.143     -0.000     -         74       -
rxfe_route_7         9874e91  ECO stage, final  +0.029     0.000       +0.099     -         72       605,536
rxchan_signoff_12    9874e91  sign-off          +0.350     0.000       +0.027     -         0        364,676
rxfe_release_4       9874e91  sign-off          +0.054     -           +0.056     -         0        605,614
rxfe_route_8         5623f77  global route,     +0.167     0.000       +0.100     316       -        612,391
                              seed 1
rxfe_route_8         5623f77  detailed route    -1.330     -42.473     -0.081     -         123      -
rxfe_route_8         5623f77  ECO stage, final  -0.008     -0.009      +0.099     -         72       615,900
rxchan_signoff_13    5623f77  sign-off          +0.350     0.000       +0.027     -         0        364,676
rxfe_release_5       5623f77  sign-off          +0.033     -           +0.034     -         0        615,900
rxfe_signoff_6       4be6ead  sign-off          +0.119     -           +0.025     -         0        618,329
rxfe_route_9         1ab78c6  global route      +0.223     0.000       +0.094     334       -        607,844
rxfe_route_9         1ab78c6  detailed route    -0.990     -47.642     -0.002     -         305      -
rxfe_route_9         ade1f41  ECO stage, final  -0.447     -0.645      +0.099     -         72       -
                              two passes
rxfe_route_9         1ab78c6  ECO stage, final  +0.044     0.000       +0.100     -         72       610,427
rxchan_signoff_14    1ab78c6  sign-off          +0.350     0.000       +0.027     -         0        364,676
rxfe_release_6       1ab78c6  sign-off          +0.076     -           +0.060     -         0        610,428
===================  =======  ================  =========  ==========  =========  ========  =======  ============

Synthesis figures are the synthesis timer's, before placement and port
buffers. The top's areas are its own cells, without partitions and banks.
The floorplan area counts every flop as its scan twin. The global route of
the partition's run 3 was a trial by hand outside the flow. The top's
global routes from run 2 on come from ``flow/rxfe/global_route.tcl``, with
30% of every layer held back. The top's run at 77bf1e9 had the RTL of
da4e84f, since the registered lanes landed after it was synthesized, and
the runs from 0edc170 on have the registered lanes. The top's runs from
9e1cbbf on have the collar write registers and column read chains, and
their global routes hold back 65% of Metal2, 50% of Metal3 and 15% above.
The top's runs from rxfe_route_2 on have their synthesis buffers removed,
band C at 45.36 um and, from 0047699 on, the banks clocked ahead of their
collars. Its detailed route stops after the first pass, and the slack of
that row comes from an extraction with shorts and is an estimate. The
top's runs from rxfe_route_3 on have the RTL of 9907b41 (north lanes
selected in the corridors), abutted pairs and a detailed route of three
passes, whose slack is an estimate in the same way.
The top's runs from rxfe_route_4 on carry the bus through the
partitions, and their overflow is the last figure of the global route
after the clock tree. From commit 0abe53d on, the partitions' supply pins
carry the top's 10 um TopMetal1 straps and the drop analysis is fed at the
tap stubs. Runs rxchan_signoff_8 and 9 and rxfe_signoff_6 and
rxfe_release_1 are whole ``make signoff`` runs on clean clones; the
partition's setup figure is its bus output port's.
The top's runs from rxfe_skew_1 on have two buffers in front of each
partition's clk pin, and rxchan_signoff_10 has the ADC hold margin; its
hold figure is that of its ``adc_sync`` input against the margin. Run
rxfe_release_2 is the whole ``make signoff`` run on a clean clone of
5950be5, whose layout stages are those of rxfe_skew_1. The top's routing
run 5 tries six banks turned in the gap between the pairs, on the branch
``turned-banks`` with the cut budget off, and stops at global route; its
rows at a2b6c5a, on the branch ``turned-open-hub``, open the hub to
band C with two banks at the foot of the gap; those at 681b4c8, on the
branch ``turned-band-c``, add a fence for the drain's read OR beside the
drain, and those at 23ae81c, on the branch ``read-or-fence``, put the same
fence into the three columns. The top's routing run 6 takes the turned
banks into the main line; its rows at eb52506 are seed 3 with the
partitions' north strips held back, those at 1a3e1d0 seed 1 on the
partition views extracted as sign-off extracts, with the ECO stage.
rxfe_release_3 is the whole ``make signoff`` run on a clean clone of
1a3e1d0, whose layouts equal those of rxfe_route_6 at that commit, and
rxchan_signoff_11 its partition part. The top's routing run 7 blocks
Metal5 over the partitions' north strips and the banks' pin edges, runs
the ECO stage in two passes and keeps the default spacing on the top's
clock rule; its rows at 9874e91 are the main line's layout, whose global
overflow counts the blocked strips as full. rxfe_release_4 is the whole
``make signoff`` run on a clean clone of e5b2a94, whose layouts are those
of 9874e91, and rxchan_signoff_12 its partition part. The top's routing
run 8 stands the partitions over a south band of port buffers, repairs
slew and load again after timing at global route and in the ECO stage, and
lets the ECO stage's router go on in further calls; its rows at 5623f77
are the main line's layout, and its die is 11.34 um taller.
The areas of 44206fd and 01aca72 follow from the utilization that the
floorplan check reports. The top's run 5 lists the placer's seed 1, and its
record gives seeds 2 and 3, since the overflow of one seed differs from the
next by up to a quarter. From the partition's clock tree on, hold is taken
at the fast
corner with the built tree. The DRC count of a routing run is the router's own
check, and that of a sign-off run is the kit's rule deck.

The top's routing run 1 reads the partition's routed views from ae9f3fe
on. Its rows at 0ec2ae5 are global routes of the placement with the named
share held back on every layer. Its detailed route was stopped after the
first iteration with 834,423 violations, so it has no DRC count.

2 Records
=========

The following table lists the records of deciding runs.

=========================  ==================================================
Record                     Decision
=========================  ==================================================
``rxchan_place_1.rst``     outline, chains and repair of the partition
``rxchan_place_2.rst``     free test controls in layout, chain order
``rxchan_place_3.rst``     pin swaps in timing repair
``rxchan_early_1.rst``     kit views and port budgets of the sign-off setup
``rxchan_check_1.rst``     chain tracing through repair's inverter pairs
``rxfe_crossings_1.rst``   crossing entries of the top
``rxfe_floorplan_1.rst``   outline and bank arrangement of the top
``rxfe_place_1.rst``       congestion of the top's bands and streets
``rxchan_place_4.rst``     partition outline for the top's arrangement
``rxfe_place_2.rst``       crosstalk buffers and the test_mode paths
``rxfe_place_3.rst``       east channel rows, bank columns, what blocks routing
``rxfe_place_4.rst``       grid phase, collar bands, street blockages, ties
``rxfe_place_5.rst``       repair buffers in the fences, exact Metal5, channels
``rxchan_route_1.rst``     clock tree rules, layer adjustments, routing to GDS
``rxchan_signoff_1.rst``   first whole sign-off of the partition
``rxchan_signoff_4.rst``   sign-off after the bench and power window
``rxfe_route_1.rst``       top layer shares, clock tree, detailed route
``rxfe_route_2.rst``       synthesis buffers, fences, north bands, bank clocks
``rxfe_signoff_1.rst``     first whole sign-off of the top, well spacing at banks
``rxfe_signoff_2.rst``     bank gaps, tap grid, bus input drop, own checks
``rxfe_route_3.rst``       north lane selects, interleaved halves, abutted pairs
``rxfe_signoff_3.rst``     RTL freeze, whole sign-off of the frozen RTL
``rxfe_route_4.rst``       bus through the partitions, cut budget, band A
``rxfe_release_1.rst``     release run, partition straps, grid vias, sources
``rxfe_power_1.rst``       power integrity table of the release run
``rxfe_mbist_1.rst``       memory BIST with routed delays at both corners
``rxfe_skew_1.rst``        partition clock buffers, ADC hold margin
``rxfe_em_1.rst``          EM of supply segments on cell pin shapes
``rxfe_route_5.rst``       global route of six banks turned in the gap
``rxfe_release_2.rst``     release run with the partition clock buffers
``rxfe_power_2.rst``       power integrity table of the second release run
``rxfe_mbist_2.rst``       memory BIST with the routed delays of release 2
``rxfe_route_6.rst``       turned banks on the main line, pin strips, ECO stage
``rxfe_release_3.rst``     release run of the turned banks with the ECO stage
``rxfe_power_3.rst``       power integrity table of the third release run
``rxfe_mbist_3.rst``       memory BIST with the routed delays of release 3
``rxfe_route_7.rst``       Metal5 blockages at pin edges, ECO stage in passes
``rxfe_release_4.rst``     release run with the blocked pin edges and the ECO passes
``rxfe_power_4.rst``       power integrity table of the fourth release run
``rxfe_mbist_4.rst``       memory BIST with the routed delays of release 4
``rxfe_route_8.rst``       south band of port buffers, slew and load repair, ECO router calls
``rxfe_release_5.rst``     release run with the south band of port buffers
``rxfe_mbist_5.rst``       memory BIST with the routed delays of release 5
``rxfe_signoff_6.rst``     the top's sign-off with the widened VSS strap
``rxfe_route_9.rst``       the top laid out for the register path's mend, held outline, third ECO pass
``rxfe_release_6.rst``     release run of the register path's mend, both levels SIGNOFF PASS
``rxfe_mbist_6.rst``       memory BIST with the routed delays of release 6
=========================  ==================================================

3 Stage run times
=================

The partition's stages were timed from an empty build folder on commit
635e78d, with 4 threads a run and a sign-off run going beside them. The
following table gives the wall time of each make target.

==================  ===========  ==============================================
Target              Time (s)     Work
==================  ===========  ==============================================
``synth``           11.1         synthesis at the slow corner
``floorplan``       1.5          outline, scan flops, pins, grid
``place_gp``        2.5          global placement, chains, second pass
``place``           21.5         port buffers, repair, detailed placement
``cts``             17.9         clock tree, clock net rules, repair
``global_route``    10.7         global route, repair, antenna diodes
``route``           9.2          detailed route, extracted timing
``fill``            2.0          filler cells
``final``           6.0          extraction, timing at slow and fast
``gds``             5.2          GDS merge
``views``           20.3         LEF abstract and three routed timing views
``abstract``        19.6         LEF abstract and three placed timing views
``equiv``           10.1         netlist after global placement against RTL
``check``           0.3          floorplan and scan check
``early``           28.9         early sign-off of the constraints
==================  ===========  ==============================================

On commit fdec210 the whole of ``make ci``, with the top's synthesis and early
sign-off, took about 2 minutes. A whole sign-off of the routed partition
takes about 20 minutes with 8 cores.
