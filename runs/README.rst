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

===================  =======  ================  =========  ==========  =========  ========  =====  ============
Run                  Commit   Stage             WNS (ns)   TNS (ns)    Hold (ns)  Overflow  DRC    Area (um2)
===================  =======  ================  =========  ==========  =========  ========  =====  ============
rxchan_synth_1       a74f747  synthesis         -0.886     -66.33      -          -         -      284,473
rxchan_place_1       a74f747  floorplan         -          -           -          -         -      331,874
rxchan_place_1       a74f747  repair, before    -1.057     -71.8       -          -         -      -
rxchan_place_1       a74f747  placement         +0.561     0.000       +0.282     -         -      346,075
rxchan_place_2       cc47831  synthesis         -1.181     -100.20     -          -         -      284,266
rxchan_place_2       cc47831  floorplan         -          -           -          -         -      331,669
rxchan_place_2       cc47831  repair, before    -1.794     -127.5      -          -         -      -
rxchan_place_2       cc47831  placement         +0.514     0.000       +0.284     -         -      347,184
rxchan_place_3       6fdde1f  synthesis         -0.988     -75.40      -          -         -      284,242
rxchan_place_3       6fdde1f  floorplan         -          -           -          -         -      331,643
rxchan_place_3       6fdde1f  repair, before    -1.206     -109.0      -          -         -      -
rxchan_place_3       6fdde1f  placement         +0.802     0.000       +0.281     -         -      350,306
rxchan_place_3       6fdde1f  global route      +0.822     0.000       -          0         -      350,306
rxchan_early_1       9cdd133  early sign-off    -          -           -          -         -      -
rxchan_early_2       beb58f5  early sign-off    -          -           -          -         -      -
rxchan_check_1       bf3e459  floorplan check   -          -           -          -         -      -
rxfe_crossings_1     63c8de4  crossings         -          -           -          -         -      -
rxfe_floorplan_1     7a93d34  floorplan         -          -           -          -         -      457,183
rxfe_place_1         7a93d34  global route,     -          -           -          100,184   -      457,183
                              global placement
rxfe_place_1         7a93d34  global route,     -9.27      -           -          249,180   -      683,827
                              placement
===================  =======  ================  =========  ==========  =========  ========  =====  ============

Synthesis figures are the synthesis timer's, before placement and port
buffers. The top's areas are its own cells, without partitions and banks. The floorplan area counts every flop as its scan twin. The global route of
run 3 was a trial by hand outside the flow. DRC counts follow from detailed
routing, which has not run yet.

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
=========================  ==================================================

3 Stage run times
=================

The partition's stages were timed from an empty build folder on commit
fdec210, with 4 threads a run and a sign-off run going beside them. The
following table gives the wall time of each make target.

==============  ===========  ==============================================
Target          Time (s)     Work
==============  ===========  ==============================================
``synth``       6.8          synthesis at the slow corner
``floorplan``   1.7          outline, scan flops, pins, grid
``place_gp``    2.5          global placement, chains, second pass
``place``       6.3          port buffers, repair, detailed placement
``abstract``    6.2          LEF abstract and three timing views
``equiv``       9.6          netlist after global placement against RTL
``check``       0.3          floorplan and scan check
``early``       26.6         early sign-off of the constraints
==============  ===========  ==============================================

The whole of ``make ci``, with the top's synthesis and early sign-off, took
about 2 minutes.
