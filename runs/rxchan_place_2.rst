.. =============================================================================
.. rxchan_place_2.rst : partition placement with free test controls
.. =============================================================================

=====================================
rxchan Placement, Run 2
=====================================

1 Run
=====

Run 2 repeated run 1 on commit cc47831 with two changes. Synthesis and layout
now read ``flow.sdc``, which leaves ``test_mode`` and ``scan_en`` free, so
that the scan paths and the reset bypass are timed and repaired in layout as
well. Each scan chain now runs south through the west half of its strip and
back north through the east half, so that both of its ends lie near the scan
pins.

2 Results
=========

The RTL was unchanged. The following table compares the two runs.

==============================  ===========  ===========
Figure                          Run 1        Run 2
==============================  ===========  ===========
Cells after synthesis           16,204       16,151
Logic cells (no buffers, ties)  15,999       15,863
Cell area with scan flops       331,874 um2  331,669 um2
Core                            714.24 x     713.76 x
                                801.36 um    801.36 um
Scan wire, sum of links         66,083 um    59,526 um
WNS before timing repair        -1.057 ns    -1.794 ns
Endpoints failing, before       177          180
WNS placed                      +0.561 ns    +0.514 ns
Hold placed, ideal clocks       +0.282 ns    +0.284 ns
Placed instances                17,961       17,983
Placed cell area                346,075 um2  347,184 um2
==============================  ===========  ===========

The port buffers now also cover ``test_mode`` and ``scan_en`` (51 input and
44 output buffers).

3 Worst paths
=============

The worst placed paths still run from the mixer's tag pipeline into the
decimator's partial products. The following table lists them.

=============================  ==============================  ======  ========  =======
Start                          End                             Stages  Slack     Arrival
=============================  ==============================  ======  ========  =======
``u_mixer.tag_stage[18]``      ``u_decimator.low_i[45]``       41      +0.514    6.139
``u_mixer.out_i[9]``           ``u_decimator.high_i[18]``      27      +0.536    6.132
``u_mixer.out_q[1]``           ``u_decimator.high_q[44]``      30      +0.538    6.225
``u_mixer.tag_stage[17]``      ``u_decimator.low_i[20]``       37      +0.571    6.193
=============================  ==============================  ======  ========  =======

On these paths the sample phase in ``tag_stage`` selects one of four
coefficients (``tap_value`` in ``g_product``), which then enters a 16 x 8 bit
product in the same cycle. The phase is known one cycle ahead, so the
selected coefficient could be registered beside ``in_i`` and ``in_q``, which
takes the multiplexer out of the product's cycle.

4 Notes
=======

The clock tree, hold repair at the fast corner, routing and extraction have
not run. Scan shift itself has not been simulated.
