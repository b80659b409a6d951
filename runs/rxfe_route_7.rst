.. =============================================================================
.. rxfe_route_7.rst : Metal5 blockages at pin edges, ECO stage in passes
.. =============================================================================

===================
rxfe Routing, Run 7
===================

1 Run
=====

The run starts from the layouts of commit 1a3e1d0 (release 1.2), whose
route kept 32 Metal5 shorts at sign-off, all where ``u_chan2``'s north pins
meet bank 13's collar and the east corridor, and whose setup missed by
0.004 ns. Every change below was taken to GDS in its own worktree and build
folder with 7 threads a run, two runs side by side. The ECO variants were
run on the routed database of the layout named in their row, through the
ECO stage's own script. Figures are the flow's own: the total of the
global router's final report after the clock tree ("Report"), the detailed
router's violations after the route stage and after the ECO stage, each
with the number outside the 72 TopMetal1 faults where the top's straps lie
on the partitions' supply pins, the final stage's setup and hold on the
extraction, and the clock nets with more default-width wire than a taper
(``make check-clock-width``).

2 Causes
========

2.1 Metal5 in the partitions' north strips
------------------------------------------

Over a partition's last 8.5 um its rail via pads cut the top's Metal5 tracks
every 30 um. Global routing already held back 90% of these tracks (run 6),
and with all of them held back (run K) the detailed router still ran wires
along them and left its shorts there, at y = 1,077 to 1,085 um over
``u_chan2``. The router does not keep to the global route's capacity once it
mends a crowded window, so the strip below the pin row (the last 1.26 um,
where the pins' own vias stand) is now blocked on Metal5
(``flow/rxfe/pin_edges.tcl``). The shorts then moved to bank 13's pin edge
(y = 1,141 to 1,156 um) and to its east corner, where Metal5 over the
bank's first 3.6 um is cut by the pads of its macro grid in the same way.
Those edges, held back by half in global routing, are blocked as well. The
banks' pins are reached on Metal4 from the bands.

2.2 ECO stage
-------------

The single ECO session of run 6 repaired setup and hold on the route's
extraction and rerouted 3,785 nets. Three things made its results vary
from layout to layout:

- The timing repair padded 1,506 ends that already met the hold margin
  against coupling, which sign-off does not time, and put 1,928 hold buffers
  into the crowded bands. It also moved cells and clock buffers, whose nets
  then lost their wires.
- The rounds rerouted clock nets that took part in a short. A gated clock
  of a result queue came back 0.377 ns late at the fast corner and broke
  hold by 0.019 ns in one variant.
- Port budgets count from the register nearest the mean clock arrival,
  which the constraints choose when they are read. The stages read them
  before the extraction, so they chose on estimates: a scan input was timed
  0.19 ns easier than sign-off times it (+0.116 ns against -0.075 ns on the
  same layout once read again).

The stage now runs two passes, each in a session of its own, and each
pass's layout is extracted in a further session, since extraction drops the
router's patches. Each pass repairs setup and then hold on the last
extraction, with the repair options of ``tools/pnr_settings.tcl`` (no cell
moves, no hold padding beyond the 0.10 ns margin). Cells that repair leaves
as they were stay locked while the new and resized ones are legalized, so
that only the nets of those lose their wires. The rounds reroute every
signal net of a violation except clock nets. The last pass aims 0.03 ns of
setup margin, because its rerouted nets are extracted only by the final
stage, and the ECO and final stages read the constraints again on the
extraction.

2.3 Clock spacing
-----------------

The clock nets above the leaves had twice the minimum width and twice the
spacing. The plan asks only for the width. With the blockages, 13 to 17 of
the top's 700 such nets kept up to 45 um of default-width wire where the
doubled spacing did not fit. At the top the rule now keeps the default
spacing (``CLOCK_SPACING``), and the partition keeps both doubled.

3 Layouts
=========

The following table gives the layouts in the order they were run. The
ECO column of runs K and L is that of the ECO stage of 1a3e1d0.

=====  ==========================================  ======  =========  =========  =============  ======
Run    Change against 1a3e1d0                      Report  Route      ECO        Final setup /  Clock
                                                   tracks  (outside)  (outside)  hold (ns)      nets
=====  ==========================================  ======  =========  =========  =============  ======
6      release 1.2                                 301     133 (61)   104 (32)   -0.095/+0.101  11
K      all Metal5 of the partitions' strips held   299     163 (91)   125 (53)   -              -
       back in global routing
L      Metal5 blocked over the partitions' strips  322     91 (19)    94 (22)    -0.246/-0.081  61
       below the pin row
M      L and the banks' pin edges blocked          657     79 (7)     see        see section 4  13
                                                                      section 4                 (route)
N      M with the ECO stage of section 2.2         657     79 (7)     72 (0)     +0.009/+0.100  17
P      N with the default clock spacing at the     657     74 (2)     72 (0)     +0.029/+0.099  6
       top (commit 9874e91)
Q      M with 20% of each slew and load limit      -       104 (32)   1,571      -              -
       kept in hand at global route                                   (stopped)
=====  ==========================================  ======  =========  =========  =============  ======

The blockages raise the overflow that the global router reports after the
tree from 301 to 657 tracks, since it now sees the strips as full, and yet
the detailed route leaves 7 violations outside the TopMetal1 faults instead
of 61. Run Q's repair at global route with slew and load margins added
buffers that the ECO stage's setup repair then followed with 1,314 more,
and its first pass left 1,571 violations; it was stopped.

4 ECO variants
==============

The following table gives the variants of the ECO stage that were run, on
the routed database of the layout named. "Signal" counts the violations
outside the TopMetal1 faults that the stage kept.

=======  ======  =================================================  ======  ==============  ======
Variant  Layout  ECO stage                                          Signal  Final setup /   Clock
                                                                            hold (ns)       nets
=======  ======  =================================================  ======  ==============  ======
a        6       a second repair with slew and load in the same     187     +0.006/+0.102   -
                 session, one detailed route, no rounds                     (before fill)
b        6       two passes, the second with slew and load repair   15      +0.009/-0.019   -
                 and hold only under the margin, clocks rerouted
c        6       three passes, clocks kept, hold repaired under     48      -0.402/+0.114   26
                 the margin with padding (955 buffers in pass 3)
d        M       two passes, slew and load repaired in the second   4       -0.138/+0.093   42
e        M       two passes without slew and load repair            0       +0.004/+0.094   23
f        M       e with no cell moves and no hold padding, the      0       +0.000/+0.100   17
                 constraints read again on the extraction
g        M       f with slew and load repair in the first pass      0       -0.018/+0.100   23
g2       M       g with 0.03 ns of setup margin in the last pass    5       +0.012/+0.100   -
h        M       f with 0.03 ns of setup margin in the last pass    0       +0.009/+0.100   17
                 (run N)
=======  ======  =================================================  ======  ==============  ======

Variant e was taken to a partial sign-off (``--only
routing,antenna,slack,electrical,lvs``). Its routing check found no fault,
the antenna check passed and LVS found no short. Setup missed by 0.046 ns at
``scan_in[21]`` into the first register of its chain, the port path of
section 2.2, with hold at +0.056 ns. The electrical check found 23 slew
faults and 16 load faults at the slow corner on partition outputs into the
result queues (worst ``u_chan2/res_data[25]``, 476.4 fF against 300 fF).
Slew and load repair on the routed top buffers these long nets in the
crowded band and left 142 violations on signal nets after its reroute
(variant d), so the ECO stage leaves them to the repair on global routes.
Variant g mends most of them (7 faults left in the flow's report) but keeps
routing faults or setup misses, so it was not taken.

5 Result
========

Run P is the main line at commit 9874e91. Its sign-off is recorded in
``runs/rxfe_release_4.rst``. Its route keeps 6 clock nets with
default-width wire beyond a taper. Two further ECO variants route the
nets that the clock width check names again alone, on run P's routed
database, and were not taken into the main line:

- in the last pass, after its repair: no clock net is left with such wire,
  the rounds end with no violation on signal nets, but hold falls to
  -0.068 ns at the fast corner, since the new clock wires come after the
  last repair;
- in the first pass, so that the second repairs on their extraction: the
  second pass's reroute leaves one such net (clknet_3_3__f_clk, 15.96 um
  of Metal4), with setup +0.002 ns and hold +0.100 ns and no violation on
  signal nets.

6 Not kept
==========

- All of the partitions' strips held back in global routing (run K): the
  detailed router still used them.
- Slew and load margins at global route (run Q).
- Slew and load repair in the ECO stage (variants a, b, d and g).
- Hold repaired to the margin in later passes with the repair's padding
  (variant c).
