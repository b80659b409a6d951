.. =============================================================================
.. rxfe_route_6.rst : turned banks on the main line, pin strips, ECO stage
.. =============================================================================

===================
rxfe Routing, Run 6
===================

1 Run
=====

The turned banks with the open hub and the fenced read OR (branch
``turned-band-c``, run 5) were taken into the main line at 7266ac9 and
placed with seed 3 (67b0f2f). From there every change below was taken to
detailed route, most of them side by side in their own worktrees and build
folders, with 7 or 8 threads a run. The netlist and the partition views are
those of the main line throughout, and a layout run from floorplan to GDS
takes about 11 minutes. Figures are the flow's own: the total of the global
router's final congestion report after the clock tree and before repair
("Report"), setup and hold after repair on global routes, the detailed
router's violations after its last call, of which 72 are TopMetal1 faults
where the top's straps lie on the partitions' own supply pins, and setup of
the route's extraction. Sign-off was run on the layouts named in section 6.

2 Changes tried
===============

The following table gives the layouts in the order they were run.

=====  ===========================================  =======  ========  ========  ==========  ========
Run    Change against the main line                 Report   Setup at  Hold at   Router      Setup at
                                                    tracks   GR (ns)   GR (ns)   violations  route
=====  ===========================================  =======  ========  ========  ==========  ========
5      branch, seed 3 (run 5)                       113      -0.364    +0.100    187         -0.476
A      slew target 1.0 ns from placement, Metal5    1,515    +0.346    +0.079    over 1,400  -
       held back 50% over 3.6 um of pin edges                                    (stopped)
B      slew target 1.0 ns, no pin edge share        2,785    -0.311    -0.107    -           -
C      pin edge share only                          238      +0.315    +0.100    169         -0.475
D      slew target 1.5 ns, partitions' north        1,230    +0.016    -0.118    -           -
       strip held back 90% over 10.8 um
E      partitions' strip only (main line, eb52506)  188      +0.161    +0.100    146         -0.183
F      E with a slew target of 1.0 ns at global     188      -0.244    +0.082    -           -
       route only
G      E with a buffer on each partition output     572      +0.234    -         over 1,800  -
                                                                                 (stopped)
H      G with a buffer on each partition pin of a   246      -0.071    +0.042    108         -0.509
       shared input net
I      E with a setup margin of 0.4 ns at global    188      +0.232    +0.099    132         -0.286
       route
J      H with the same margin                       246      +0.134    +0.042    162         -0.637
=====  ===========================================  =======  ========  ========  ==========  ========

3 Causes
========

3.1 Metal5 at the partitions' north edges
-----------------------------------------

The branch's detailed route left 113 Metal5 shorts, most of them along the
partitions' north edges, up to 8 um inside the partition. Over its last
8.5 um, above its last Metal5 strap, a partition's Metal5 is cut every
30 um by the pads of its rail via stacks, and its north pins are Metal4
shapes at the edge. Global routing counted those tracks whole and planned
the configuration bus along them, from one partition's pins to its
partner's (``cfg_data`` of ``u_chan2`` and ``u_chan3`` share one net a
bit), and the detailed router jogged past each pad and left the wires
shorted. Holding back 90% of Metal5 over the last 10.8 um
(``flow/rxfe/pin_edges.tcl``, eb52506) took the Metal5 shorts from 93 to
73. What is left lies where ``u_chan2``'s north pins meet the collar of
bank 13 and the east corridor (x = 2,216 to 2,453 um), which the router
reports as more nets than tracks.

3.2 Slew target
---------------

The worst setup path of the branch's trial sign-off ran through a
single-drive inverter on 440 um of wire. A repair target of 1.0 ns, tighter
than the library's 2.5 ns, puts about 3,000 more buffers into the top and
raises the overflow after the tree sevenfold (runs A, B, D and F). It was
taken out again (6deb5bd).

3.3 Buffers on the partition pins
---------------------------------

A buffer on each partition output (run G) raised the overflow threefold. A
buffer on each partition pin of a shared input net as well (run H) moves the
configuration bus off the pin row into band A: the detailed route then
leaves 36 violations outside the TopMetal1 faults, against 74, but setup at
route falls to -0.509 ns. Not kept.

3.4 Setup margin at global route
--------------------------------

Setup read on the route's extraction was 0.1 to 0.45 ns worse than the
global route's estimate in runs C, E and H. Repair to a margin of 0.4 ns at
global route (runs I and J) gave no better route: -0.286 and -0.637 ns.
Not kept.

3.5 Extraction against sign-off
-------------------------------

A partial sign-off of run E after three ECO rounds (section 4) read setup
at -1.311 ns where the flow's final stage read -0.338 ns. Two differences
were found:

- The platform's RC script sets every via to 2 ohm, a tenth of the
  technology LEF's 20 ohm a cut that sign-off extracts with. The resistance
  of the worst path's nets tripled (net1439: 1,126 ohm in the flow, 3,109 in
  sign-off; 3,088 with the LEF's figures put back).
- Sign-off scales the extracted wire capacitance by 1.12 at the slow corner
  and 0.88 at the fast one.

The flow now takes the LEF's via figures for estimates and extraction, and
reads each extraction scaled by corner (``read_corner_parasitics`` in
``flow/common/load.tcl``).

4 ECO stage
===========

The ECO stage (``flow/rxfe/eco.tcl``, 89354c2) reads the routed top. It
repairs setup and hold once more on the route's own extraction, reroutes
the nets of every cell that repair added, resized or moved, and then runs
rounds in which every signal net named in a routing violation loses its
wires and is routed again, globally around the kept wires and then in
detail. The layout is saved after each round that leaves fewer violations
on signal nets. On run E, before the timing repair was added, the rounds
gave the following counts.

=====  ==========  ===========  ============
Round  Violations  Signal nets  Outside the
                                TopMetal1
                                faults
=====  ==========  ===========  ============
0      146         49           74
1      128         42           56
2      120         32           48
3      142         28           70
=====  ==========  ===========  ============

The violations left are where the router reports more nets than tracks, so
rerouting the same nets in the same place does not converge.

5 Partition views and seeds
===========================

With the partition's timing views extracted as sign-off extracts
(f4f7cea), the partition's clock-to-output arcs grew, and placement and
repair of the top changed with them. The following table gives the three
placer seeds on those views, with the ECO stage of 78a4c1b (timing repair,
then three violation rounds).

====  =======  ========  ==========  ==========  ==========  =========  ========
Seed  Report   Setup at  Router      Setup at    ECO kept    Final      Final
      tracks   GR (ns)   violations  route (ns)  violations  setup      hold
                                                             (ns)       (ns)
====  =======  ========  ==========  ==========  ==========  =========  ========
1     301      -0.031    133         -1.486      104         -0.095     +0.101
2     301      +0.057    140         -1.019      162         -0.120     +0.090
3     468      -         over 1,600  -           -           -          -
                         (stopped)
====  =======  ========  ==========  ==========  ==========  =========  ========

Setup on the route's extraction is now 1.0 to 1.5 ns worse than the global
route's estimate, since estimates keep the platform's via figures, and the
ECO stage's timing repair on the extraction takes it back to about -0.1 ns.
Seed 1 is taken (``PLACE_SEED``). The layout stages gave the same
databases at 3, 7 and 8 threads up to global route, and the partition the
same layout at 7 and 8 threads.

6 Partial sign-off
==================

Two partial sign-off runs (``signoff run signoff/rxfe.toml --only ...``,
each with its own output folder) were made on layouts of this run. The
first, trial 6, read run E after three violation rounds of the ECO stage
before its timing repair, with the extraction of the platform's via
figures. The second, trial 7, read the seed 1 layout of section 5 (the
stages of 78a4c1b with ``PLACE_SEED=1``). The following table gives their
figures.

==============================  ===================  ===================
Item                            Trial 6 (run E)      Trial 7 (seed 1)
==============================  ===================  ===================
Metal5 shorts, routing rules    82                   32
Antenna                         3 nets               passes
Setup, slow corner (ns)         -1.311 (105 ends)    -0.004 (1 end)
Hold, fast corner (ns)          -0.061 (77 ends)     met
Slew faults, slow corner        2                    2 (bank 4's A_DIN)
Load faults, slow corner        12                   11
Port buffers                    180 ports            180 ports
==============================  ===================  ===================

Trial 7's LVS found 4 shorts. Its routing faults lie where ``u_chan2``'s
north pins meet bank 13's collar and the east corridor, as in section 3.1.
Trial 6 is what showed the extraction difference of section
3.5: sign-off read -1.311 ns where the flow read -0.338 ns. With the
extraction as sign-off's, the flow's final timing of seed 1 read -0.095 ns
against sign-off's -0.004 ns.

With slew and load repair added to the ECO stage before its timing repair
(b53f4e8), the flow's final timing of the same layout fell to -0.128 ns of
setup and -0.078 ns of hold, and the stage kept 126 violations, 54 on
signal nets, against 104 and 32. That repair was taken out again (1a3e1d0).

A setup margin of 0.05 ns for the ECO stage's timing repair, tried on the
seed 1 layout, made that repair touch 5,604 nets instead of 3,785, and the
flow's final timing fell to -0.116 ns of setup and -0.167 ns of hold. Not
kept.
