.. =============================================================================
.. rxfe_route_8.rst : south band of port buffers, slew and load repair, ECO
.. =============================================================================

===================
rxfe Routing, Run 8
===================

1 Run
=====

The run starts from the layouts of commit 9874e91 (release 1.3), whose
sign-off left the top open on its electrical check alone: 180 ports with
no port buffer, and 14 slew and 13 load faults at the slow corner on
``u_chan2``'s result outputs into result queue 2. Every change below was
taken to GDS, or as far as its row says, in its own build folder with 7
threads a run, two runs side by side; the rebuilt layouts of 9874e91 on
this machine equal release 1.3's figures (setup +0.029 ns, hold +0.099 ns,
72 router violations). The ECO variants were run on the routed database of
the layout named in their row. Figures are the flow's own: the global
route's setup and hold after its repair, the detailed router's violations
after the route stage and after each ECO pass, each with the number outside
the 72 TopMetal1 faults where the top's straps lie on the partitions'
supply pins, the final stage's setup and hold on the extraction, and the
slew and load faults of the final stage's report.

2 South band of port buffers
============================

The ADC inputs and bus outputs met a partition pin 3.78 um above their
port, with no row for a buffer between. The partitions now stand over a
south band added to the core after sizing (``SOUTH_BAND``):

- One row (7.56 um band, run A): legalization and repair spread the 32 bus
  output buffers of a partition, whose pins stand within 30 um, over a
  single row; repair sized them up to eight and sixteen times, 24 stood in
  the street feet, and the farthest stood 271 um from its port. The bus
  outputs' setup at placement fell from +0.398 to +0.041 ns.
- Two rows (11.34 um band) with each buffer a two-times buffer, fixed by
  ``port_buffers.tcl`` in the band's rows in the order of its port and kept
  from repair: the farthest stands 22.5 um from its port (x plus y), and
  setup at placement is +0.300 ns.
- The grid builder leaves the band without rows and its rails without
  straps (``PDN-0179``, a VDD channel under the partitions). In run B the
  grid script drew the rails and continued each partition supply pin down
  to them on TopMetal1. Sign-off's routing check found those stubs shorted
  to the partition's TopMetal1 obstruction (4 shorts, one a partition),
  since the pins start 3.15 and 3.56 um inside the partition's edge and
  the abstract obstructs TopMetal1 over the whole outline. From run F on
  nothing of the top's enters the outline: VSS stubs join the lowest
  TopMetal2 strap, which runs through the band, by arrays of three rows of
  TopVia2, and VDD stubs rise from a TopMetal1 strip along the south
  margin that the south VDD taps feed. The band's first row is flipped, so
  that its rails are VDD, VSS and VDD. A look script that lists every
  TopMetal1 shape over a partition outside its pins found 106 in run B and
  none from run F on.

Sign-off's electrical check on run B (``--only``) no longer named the port
buffer item; its slew and load faults remained (section 3).

3 Slew and load
===============

After the global route's repair the top still kept slew and load faults
(run B: ``u_chan2/res_data[17]`` 0.39 pF, a bank 13 collar register 0.37 pF,
against 0.30 pF). Repair of slew and load in one session on that database
found them fixable (48 buffers, the faults gone but for eight SRAM BIST
mask pins of bank 13 driven by one tie cell, which the final extraction no
longer showed). The causes were the timing repair that follows and takes
buffers out, and the growth of the wires to the detailed route:

- Run C buffered each of the partitions' 128 result data outputs at its
  pin at placement. The buffers crowded band A at the partitions' north
  pins: overflow after incremental routing rose from 951 to 1,998, a clock
  buffer two levels under the root was left as a two-times buffer driving
  0.63 pF (slew 1.98 ns), and setup at global route fell to -0.473 ns. Not
  kept.
- Run D repairs slew and load once more after the timing repair at global
  route, with a 15% margin (``LOAD_REPAIR_MARGIN``). Its final stage kept
  one slew pin at its limit and six load pins up to 0.33 pF, most of them
  buffers of the ECO stage's own setup repair.
- Run E adds slew and load repair to each ECO pass after its setup repair
  (``ECO_LOAD_REPAIR``): the final stage reports no slew or load fault from
  run F on.

4 ECO stage
===========

With the new grid (run F) and at placer seeds 2 to 4, the ECO stage failed
in several ways:

- Where its sizing steps left the top about 0.1 ns short, the setup
  repair's buffering step was kept and put 1,127 to 1,169 buffers into the
  crowded bands at once (3,120 to 4,031 nets touched). The rounds, which
  rip up every net in a violation and route it again, then raised the
  violations (run F: 1,141 after pass 1). The setup repair now keeps to the
  steps that change a few cells at a time (``-few_cells`` in
  ``tools/pnr_settings.tcl``): 938 nets touched on run F's route.
- A repair of 166 nets in pass 2 left 536 violations after one router call
  in band A over ``u_chan2``, and the rounds took them to over 1,000 (run
  G). The stage's router now goes on from the wires it left, in further
  calls while a call removes at least 3% (``ROUTE_ROUND_GAIN``), as the
  route stage does: on the same route both passes then ended at the 72
  supply faults (run H), the first after calls of 594, 518, 182, 95 and 90
  violations.
- With few-cell steps, one clock gate's enable (queue 0's head gate) stayed
  0.053 ns short: an ``a22oi_1``, which has no larger size, drove 0.145 pF
  at a slew of 1.88 ns. The repair in its last pass without few-cell steps
  put 1,340 buffers in (3,078 nets). A higher weight of the period against
  area in the repair changed nothing, since the few-cell steps found no
  gain. Each pass now buffers every output over 1.0 ns of slew on a path
  still short (``ECO_SLOW_SLEW``), beside its cell: run I, one buffer, setup
  +0.018 ns.
- Rerouting, in the first pass, the clock nets that the clock width check
  names (8 on seed 4) took hold to -0.141 ns after that pass, and the last
  pass's hold repair then left 41 violations on signal nets. Not kept.

5 Results
=========

=====  ==============================================  =============  ========  ===============  ===============  =============
Run    Change                                          Global route   Route     ECO passes       Final setup /    Slew / load
                                                       setup / hold   (signal)  (signal)         hold (ns)        faults
                                                       (ns)
=====  ==============================================  =============  ========  ===============  ===============  =============
A      one band row                                    -              -         -                -                -
B      two rows, fixed buffers, stubs into partitions  +0.036/-0.082  85 (13)   81, 76 (4)       +0.060/+0.101    26
C      B, result outputs buffered at placement         -0.473/-0.130  -         -                -                -
D      B, slew and load repair after timing at GR      -0.759/-0.055  78 (6)    74, 74 (2)       +0.122/+0.100    9
E      D's route, slew and load repair in the ECO      -              78 (6)    72, 72 (0)       +0.072/+0.100    5
F      new band grid, D and E                          +0.167/+0.100  123 (51)  1,141 (1,069)    stopped          -
seed2  F at placer seed 2                              -0.279/-0.019  215       599 (527)        stopped          -
seed3  F at placer seed 3                              -              1,452     -                stopped          -
seed4  F at seed 4, clock nets rerouted                +0.154/+0.071  500       72, 113 (41)     -0.115/+0.099    0
G      F's route, few-cell steps, clock nets rerouted  -              123 (51)  86, 536          -0.030/+0.096    0
H      F's route, few-cell steps, router calls         -              123 (51)  72, 72 (0)       -0.050/+0.100    0
I      H's first pass, slow outputs buffered           -              123 (51)  72, 72 (0)       +0.018/+0.100    0
J      F's route, the committed ECO stage              -              123 (51)  72, 72 (0)       -0.008/+0.099    0
K      J with a 10% slew and load margin in each pass  -              123 (51)  75, 79 (7)       -0.153/+0.099    -
L      J's first pass, the margin in the last pass     -              123 (51)  72, 72 (0)       -0.272/+0.092    -
=====  ==============================================  =============  ========  ===============  ===============  =============

Run I is not what the committed flow builds, since its first pass ran
without the buffering of slow outputs; run J is, and its first pass
buffered nine slow outputs and touched 956 nets. Runs K and L show that
the ECO stage's slew and load repair, which does not weigh timing, cannot
take a margin: its buffers cost setup.

6 Sign-off on runs I and J
==========================

Sign-off (``--only``) on run I: routing passes (6 items), LVS passes but
for the item on the partition inside, which fails in every partial run
since the partition's own verdict is not in that run's folder, antenna and
slack (69 items) pass, and electrical keeps one load pin at the slow
corner in each mode:

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap14209/X
  323.8 fF (at most 300)

On run J, slack passes (69 items) and electrical keeps one load pin:

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap14218/X
  319.5 fF (at most 300)

``max_cap14218`` is a one-times buffer that the ECO stage's last slew and
load repair put on a net into two hold cells. That repair judges the new
net on estimated wires; routed, the net spans 490 um and the flow's own
extraction reads 0.329 pF, which the final stage's report did not list.
The port buffer item and every slew limit pass. Run J's layouts are those
of the release run rxfe_release_5.
