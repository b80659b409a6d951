.. =============================================================================
.. rxfe_em_1.rst : supply segments between cell pin shapes
.. =============================================================================

================
rxfe EM, Run 1
================

1 Run
=====

``flow/check/supply_em.py`` was run by hand on the sign-off folders of
rxfe_release_1 (commit 0abe53d) and rxfe_release_2 (commit 5950be5)
before and after the two changes below, with the same arguments as
``make check-em``.

2 Cause
=======

The top failed on Metal1 segments that the check found in no supply wire
and in no single pin rectangle of one cell, and held at the layer's
minimum width of 0.16 um:

.. code-block:: text

   Metal1  cell  48276 VSS  0.0978  0.160 um  0.40 mA/um  152.8  (1097.56, 1273.42) abutting cells, at minimum width
   note: 15100 segments on Metal1 join cell pins off any pin rectangle and are held at the layer's minimum width or one cut

The worst of them runs from (1097.56, 1273.42) to (1097.58, 1274.365) um.
Its lower end lies in a 0.26 um wide VSS pin shape of ``_14314_``
(sg13g2_a22oi_1) that hangs below the shared rail, and its upper end in a
0.26 um pin shape of ``_14321_`` (sg13g2_nand4_1) above it. The two shapes
and the rail between them cover the segment from end to end, so the metal
is at least 0.26 um wide along it.

3 Changes
=========

3.1 Segments between pin shapes
-------------------------------

A segment that no single pin rectangle holds is now measured at the
narrowest cross-section that the net's own pin shapes and wires cover
from end to end, each point taken at the widest shape that holds it. Pin
shapes count for the net only where the pin's name is that net's
(``VDD!`` and ``VDDARRAY!`` count for VDD). A segment with a gap keeps the
minimum width (commit 57fb0c6).

On the layouts of rxfe_release_1 this took the worst Metal1 cell segment
of the top from 152.8% to 107.2%, and no segment was left at the minimum
width. That segment runs from a pin shape of the clock buffer
``clkbuf_2_0_0__00612_`` (sg13g2_buf_8) into a VSS pin shape of
``_14037_`` (sg13g2_a21o_1) below the shared rail, which is 0.16 um wide
and reaches 1.3 um into the cell. The drop solver carries 48.8 to
54.9 uA through that shape to its far end, while the a21o_1 draws
1.13 uW at the workload, about 1 uA.

3.2 Current inside a cell's pin shapes
--------------------------------------

The release run rxfe_release_2 (commit 5950be5) failed the check with
the change of section 3.1 on one segment, inside a single pin shape:

.. code-block:: text

   Metal1  cell  44991 VDD  0.1041  0.260 um  0.40 mA/um  100.1  (3051.17, 1542.24) pin of sg13g2_sdfrbpq_1

The segment runs from (3051.17, 1542.24) to (3051.21, 1541.50) um down
the 0.26 um VDD finger of the bus register
``u_txp_pipe.txp_first[99]``, and its 83 uA end at the finger's lower end,
where nothing else carries current away. The register draws 15.2 uW at
the workload (12.7 uA), and the nine bus registers and clock buffers
within 40 um of it draw 179 uW together. The solver puts the current of
several cells on one node of a pin shape, while a cell's own pin shapes
lead only to its own devices. A segment inside a cell's pin shapes, or
joining pin shapes of abutting cells away from every wire, is now taken
at no more than the cells' own current at 1.25 times their power in
sign-off's power table (``power/instances.tsv`` of the run), at the supply
voltage given to the check (commits 692c6f1 and 1cb41bc). None of the 15,924 segments
so held runs along a rail.

4 Results
=========

The following table gives the worst figures with 80% of half the LEF
limit at 1.25 times the sign-off current.

=================================  ==============  ==============  ==============
Figure                             Old check       Section 3.1     Sections 3.1
                                                                   and 3.2
=================================  ==============  ==============  ==============
rxfe Metal1 cell segments,         152.8%          107.2%          49.1%
rxfe_release_1
rxfe Metal1 cell segments,         -               100.1%          52.5%
rxfe_release_2
rxfe segments held back,           -               -               15,924
rxfe_release_2
rxfe Metal1 rails, rxfe_release_2  -               62.8%           62.8%
rxchan Metal1 cell segments,       77.5%           47.7%           29.3%
rxchan_signoff_9
rxchan Metal1 cell segments,       -               -               29.4%
rxchan_signoff_10
=================================  ==============  ==============  ==============

On the layouts of rxfe_release_2 the top passes with its Metal1 rails at
62.8%, Metal5 at 83.3% and TopVia1 at 97.1% (one cut beside a bank's
array at (1509.12, 9.78) um). Given a supply of 0.01 V, which lifts the
bound a hundredfold, the check fails at 100.1% again, and it fails on a
power table without instances.

What was not checked: the solver's placement of each cell's current on
its pin shapes, which this check reads and does not model.
