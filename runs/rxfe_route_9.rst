.. =============================================================================
.. rxfe_route_9.rst : top laid out again for the register path's mend
.. =============================================================================

===================
rxfe Routing, Run 9
===================

1 Run
=====

Commit b005987 changes the top's configuration registers and frame
controller (README, RTL freeze). The partition's RTL is unchanged, and its
layout of release 1.3 was rebuilt on this machine from the same commit
with the same figures. The top was laid out again from synthesis with
``make all THREADS=7`` in the working build, each variant below to GDS.
Figures are the flow's own: the floorplan's cut budget, the global route's
overflow and its setup and hold after repair, the detailed router's
violations, each ECO pass's setup on its extraction, and the final stage's
setup, hold, slew and load on its extraction.

2 Netlist and outline
=====================

Synthesis mapped the top again: 19,015 cells and 511,508 um2 of cells
counted as scan flops, against 18,856 and 509,052 um2 for the netlist of
release 1.4. The mend itself adds a five-bit counter and a few gates; the
rest is the mapper's different choices (for example 155 four-times buffers
against 64). Sized from this netlist the die stepped one row taller and
4.32 um narrower:

.. code-block:: text

   floorplan: die held at 3106.56 x 1562.40 um, sized from this netlist it would be 3102.24 x 1566.18 um

With the die sized anew every street, band and supply tap moved, the
collar channels narrowed from 67.80 to 66.36 um, and 18 cuts grew past
their open figures (the channel of banks 4 and 5 to 191.5%). The outline
of release 1.4 is now held (``DIE_SIZE``), so the top's cells take 53.3%
of the core less the macros and the band. On the held outline the budget
counts 4,619 nets between placement groups against 4,475 with the old
netlist, and 33 of 44 cuts over 70% against 28:

.. code-block:: text

   cut                                old netlist   new netlist
   channel of banks 2 and 3           177.6%        183.8%
   channel of banks 4 and 5           183.8%        182.5%
   head of the gap east mouth         148.0%        153.7%
   east corridor                       92.7%        106.0%
   band C at the centre column east    82.6%        109.6%
   Metal5 over bank 4                  69.6%         77.9%

The open figures of ``CUT_BUDGET_OPEN`` were renewed to the new netlist's.

3 Layout
========

The following table gives the flow's figures of the two variants. Both
share every stage up to the ECO's second pass.

==================================  =================  =================
Figure                              Two ECO passes     Three ECO passes
==================================  =================  =================
Setup after placement               -0.118 ns          -0.118 ns
Setup and hold after the tree       +0.042, +0.100 ns  +0.042, +0.100 ns
Global route overflow               334 tracks         334 tracks
Setup and hold at global route      +0.223, +0.094 ns  +0.223, +0.094 ns
Router violations after the route   305                305
Setup on the route's extraction     -0.990 ns          -0.990 ns
After ECO pass 1 (extracted)        -0.202 ns          -0.202 ns
After ECO pass 2 (extracted)        -                  -0.018 ns
Router violations at the end        72 (supplies)      72 (supplies)
Final setup and hold                -0.447, +0.099 ns  +0.044, +0.100 ns
Final slew and load faults          2 and 5            none
==================================  =================  =================

With two passes the last pass repaired setup to +0.030 ns on the first
pass's extraction by sizing 23 cells, then its routing rounds cleared and
rerouted 28, 95, 75 and 2 nets around the collar area of bank 13. One of
them, a NAND2 of bank 13's lane select, came back with 0.311 pF:

.. code-block:: text

   u_crossbar.lane_data[61]  ->  gen_bank[13].u_collar/write_sample[29]/D   -0.447 ns
     gen_bank[13].gen_selected.u_lane_select/_260_/Y (sg13g2_nand2_1)  0.311 pF  slew 2.880 ns

No pass repaired it, since the last pass's rerouted nets are extracted
only by the final stage. A third pass (``ECO_PASSES`` = 3) repairs on the
second's extraction, and its routing rounds left no such net. The 72
router violations are the TopMetal1 faults where the top's straps lie on
the partitions' supply pins, which sign-off's routing check does not find.

4 Not done
==========

The outline that the new netlist would have given was not laid out
further than its floorplan, and no seed or setting other than the ECO's
pass count was tried. Sign-off figures of this layout are in the release
run's record.
