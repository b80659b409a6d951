.. =====================================================================
.. integration.rst : rxfe block as the chip integrator sees it
.. =====================================================================

========================
rxfe Integration Notes
========================

1 Design
========

rxfe is the receive front end of the row-column probe ASIC, a hard block
in IHP SG13G2 that runs its core clock at 136 MHz. It contains the four
channel partitions (``u_chan0`` to ``u_chan3``, hardened once as
``rxchan``) and the 16 SRAM banks of the frame store, and all of them are
merged into its GDS. The chip places rxfe as one macro of 3,106.56 x
1,562.40 um with one supply pair, VDD at 1.2 V and VSS. The ports, the
registers and the packet format are defined in the rxfe Interface
Specification, and these notes add what the chip needs around the block.

2 Pins
======

2.1 Block pins
--------------

Inputs are sampled and outputs launched on the rising edge of the clock
named, except ``tdo``. The signal pins lie on the die edge, and the LEF
abstract gives their exact shapes.

The following table lists the pins of rxfe. Positions are pin centres,
measured from the south-west corner of the block.

====================  ====  =====  ==========  ====  ========  =========================
Port                  Dir   Width  Clock       Edge  Layer     Place along the edge (um)
====================  ====  =====  ==========  ====  ========  =========================
adc0_data, adc0_sync  in    12, 1  clk         S     Metal2    x 359.04 to 370.56
adc1_data, adc1_sync  in    12, 1  clk         S     Metal2    x 716.16 to 727.68
adc2_data, adc2_sync  in    12, 1  clk         S     Metal2    x 2,377.92 to 2,389.44
adc3_data, adc3_sync  in    12, 1  clk         S     Metal2    x 2,735.04 to 2,746.56
clk                   in    1      -           S     Metal2    x 1,117.44
rst_n                 in    1      -           S     Metal4    x 1,117.44
txp_out               out   128    clk         S     Metal2    four groups (section 8)
txp_in                in    128    clk         N     Metal2    four groups (section 8)
out_data              out   32     clk         E     Metal3    y 1,109.64 to 1,143.24
out_valid             out   1      clk         E     Metal3    y 1,118.88
out_last              out   1      clk         E     Metal3    y 1,121.40
out_ready             in    1      clk         E     Metal3    y 1,120.56
dl_clk                in    1      -           E     Metal3    y 1,399.44
dl_rst_n              in    1      -           E     Metal3    y 1,389.36
dl_data               in    8      dl_clk      E     Metal3    y 1,392.72 to 1,398.60
dl_valid              in    1      dl_clk      E     Metal3    y 1,391.88
dl_ready              out   1      dl_clk      E     Metal3    y 1,391.04
tck                   in    1      -           E     Metal3    y 1,423.80
trst_n                in    1      -           E     Metal3    y 1,390.20
tms                   in    1      tck         E     Metal3    y 1,424.64
tdi                   in    1      tck         E     Metal3    y 1,426.32
tdo                   out   1      tck, fall   E     Metal3    y 1,425.48
test_mode             in    1      -           W     Metal3    y 1,142.40
scan_en               in    1      -           W     Metal3    y 1,143.24
scan_in               in    24     per chain   W     Metal3    y 1,086.96 to 1,128.96
scan_out              out   24     per chain   W     Metal3    y 1,389.36 to 1,426.32
====================  ====  =====  ==========  ====  ========  =========================

Each ADC group stands under the ``adc_`` pins of its partition, whose
input register is the first flop behind the pin, and each quarter of
``txp_out`` stands under the ``txp_out`` pins of its partition, which are
driven by the bus's second stage. Between each of these ports and its
partition pin stands only a port buffer (sg13g2_buf_2) in a band of rows
under the partitions, so the chip's ADC driver sees the input of that
buffer and the chip's load on ``txp_out`` is driven by it. Every other
port is buffered inside the block as well.

The constraints assume that each input is driven by sg13g2_buf_4 and
each output is loaded with 20 fF. A weaker driver or a larger load must
be timed by the chip.

2.2 Partition pins
------------------

The partitions are merged into the rxfe GDS, and the chip connects to
none of their pins. Their places and pins are given for reading the rxchan
files of the set together with the rxfe netlist. The following table gives
the places of the four partitions in the block.

=========  ===================  ===========
Instance   Origin (um)          Orientation
=========  ===================  ===========
u_chan0    0, 15.12             MY
u_chan1    543.84, 15.12        R0
u_chan2    2,018.88, 15.12      MY
u_chan3    2,562.72, 15.12      R0
=========  ===================  ===========

The following table gives the pins of rxchan in its own frame of 543.84 x
1,081.08 um. In a mirrored partition a pin at x lies at 543.84 um less x
from the partition's west edge.

==================================================  =====  =========  ======================
Ports                                               Edge   Layer      Place (um)
==================================================  =====  =========  ======================
adc_data, adc_sync                                  S      Metal4     x 172.80 to 184.32
txp_out                                             S      Metal4     x 509.76 to 539.52
cfg_valid, cfg_addr, cfg_data                       N      Metal4     x 292.80 to 321.60
clk, rst_n, test_mode, scan_en                      N      Metal4     x 322.56 to 325.44
scan_in, scan_out                                   N      Metal4     x 326.40 to 333.12
sts_slot0, sts_sync_err                             N      Metal4     x 334.08 to 335.04
res_valid, res_first, res_tick, res_slot, res_data  N      Metal4     x 336.00 to 371.52
txp_in                                              N      Metal4     x 505.92 to 535.68
VDD                                                 -      TopMetal1  nine straps 4 um wide
                                                                      at a 60 um pitch,
                                                                      the first at x 46.84
VSS                                                 -      TopMetal1  nine straps 4 um wide
                                                                      at a 60 um pitch,
                                                                      the first at x 16.84
==================================================  =====  =========  ======================

3 Clocks and Resets
===================

3.1 Clocks
----------

The block has three clocks, asynchronous to each other. The chip must
supply each of them at its pin.

The following table gives the clocks.

=======  =================  ============  ===================================
Clock    Period, func and   Period,       Domain
         mbist (ns)         shift (ns)
=======  =================  ============  ===================================
clk      7.35               40            partitions, frame store, drain,
                                          configuration registers, MBIST,
                                          pass-through bus
dl_clk   20                 40            downlink receiver, FIFO write side
tck      50                 40            JTAG TAP and its data registers
=======  =================  ============  ===================================

The constraints allow 0.22 ns of setup and 0.05 ns of hold uncertainty on
each clock in each mode, and this must cover the jitter of the clocks
that the chip supplies. The block's clock trees are built and their
insertion delay is part of the timing model.

3.2 Resets
----------

Each clock has its own active-low reset pin (``rst_n``, ``dl_rst_n``,
``trst_n``). A reset is asserted asynchronously and released through a
two-stage synchronizer in its domain, so a domain leaves reset two
rising edges of its clock after the pin rises. The partitions synchronize
the top's core reset again and leave reset two cycles after the top's clk
domain. Acquisition is off after reset, so this difference is not seen at
the result ports. The pass-through bus waits for the same two cycles and
carries data from the seventh edge after ``rst_n`` rises (section 8). The
clocks must run while a reset is asserted.

No port accepts a transfer while the logic behind it is in reset.
``out_valid`` is low while the clk domain is in reset, and ``dl_ready``
while the dl_clk domain is in reset or the downlink FIFO is flushed. The
FIFO's write side learns of ``rst_n`` through the flush request's
synchronizer, so after ``rst_n`` falls ``dl_ready`` can still take a byte
at the next two rising edges of ``dl_clk``, and the packet in progress is
lost.

3.3 Reset of one domain alone
-----------------------------

A reset of one domain leaves the other two running. No flop of one domain
is cleared asynchronously by the reset of another. A crossing between two
domains is flushed as a whole when either side is reset, and it reopens
only when both sides are out of reset, so no write or request is replayed
afterwards and a transfer in flight at the reset is lost.

The following table gives the result of each reset alone, as defined in
the rxfe Interface Specification, section 2.1.

==========  ==============================================================
Reset       Result
==========  ==============================================================
rst_n       The clk registers return to their reset values. Acquisition
            is off and ``out_valid`` is low. The downlink FIFO is flushed,
            a register write in it is lost and ``dl_ready`` stays low
            until both of its sides are out of reset. A pending MBIST
            request is cleared, and a request still standing in the TAP is
            not taken as a new one.
dl_rst_n    The downlink receiver drops the packet in progress without
            counting it as bad, and the FIFO is flushed as above. The clk
            domain keeps its registers and acquisition goes on.
trst_n      The TAP enters Test-Logic-Reset with IDCODE selected. An MBIST
            run in progress completes and its result stays readable. No
            new run starts from the reset.
==========  ==============================================================

3.4 Modes
---------

``test_mode`` and ``scan_en`` select the mode. The chip must hold both
low in normal operation and during MBIST.

The following table gives the modes.

=======  ==========  ========  ==============================================
Mode     test_mode   scan_en   Use
=======  ==========  ========  ==============================================
func     0           0         normal operation
mbist    0           0         March C- through the banks' BIST ports
shift    1           1         scan shift, every clock at 40 ns
=======  ==========  ========  ==============================================

4 Timing Model
==============

4.1 Corners
-----------

The views of the set are given at three corners. The slow corner binds
setup and the fast corner binds hold.

The following table gives the corners and the kit libraries behind them.

=======  ========  ===========  =====================  ======================
Corner   Supply    Temperature  Cell Liberty           SRAM Liberty
=======  ========  ===========  =====================  ======================
slow     1.08 V    125 C        slow_1p08V_125C        slow_1p08V_125C
typ      1.20 V    25 C         typ_1p20V_25C          typ_1p20V_25C
fast     1.32 V    -40 C        fast_1p32V_m40C        fast_1p32V_m55C
=======  ========  ===========  =====================  ======================

The kit has no SRAM view at -40 C, so the fast corner takes the one at
-55 C. The constraint files derate cell and net delays by 5% early and
late for on-chip variation.

4.2 Hand-off set
----------------

``make all`` builds both levels and collects the set in the build
folder's ``handoff/``, one folder a level. ``make handoff-set`` collects it
again from the layouts as they stand. The chip needs the rxfe files, and
the rxchan files serve flat timing and gate-level simulation of the
rxfe netlist.

The following table lists the files of one level (LEVEL is rxfe or
rxchan, CORNER is slow, typ or fast).

=====================  ======================================================
File                   Content
=====================  ======================================================
LEVEL.gds              layout with the kit's cells, and for rxfe also the
                       partitions and the banks
LEVEL.lef              abstract: outline, signal pins and supply pins. The
                       rxfe abstract obstructs the whole outline on every
                       layer from Metal1 to TopMetal2
LEVEL_CORNER.lib       timing model at the corner, written from the routed
                       layout with its extracted wires
LEVEL.v                scan-inserted netlist of the routed layout. The rxfe
                       netlist instantiates ``rxchan`` and the kit's
                       RM_IHPSG13_1P_256x64_c2_bm_bist
LEVEL_CORNER.spef      parasitics of the level's nets at the corner. For
                       flat timing each copy of ``rxchan_CORNER.spef`` is
                       read under its instance path
LEVEL_MODE.sdc         constraints of the mode (rxfe: func, mbist, shift;
                       rxchan: func, shift) with every value resolved
=====================  ======================================================

The parasitics are extracted with the flow's one set of nominal RC rules,
so the three SPEF files of a level differ only in rounding. Sign-off
extracts the wires again, with maximum RC at the slow corner and minimum
RC at the fast one, and these are not part of the set.

The timing models are written from the layout constraints, which hold
``test_mode`` low, leave ``scan_en`` free and use the functional clock
periods. They leave out the port drivers, because the chip adds its
drivers itself.

4.3 Constraints
---------------

Each SDC file of the set reads in a plain timer with the set's Liberty,
netlist and parasitics, and it needs no other file. It holds the clocks,
uncertainties, derates, case analysis, driving cells, loads, port delays
and exceptions of its mode. Each port delay counts from the clock arrival
at one register of the block (``-reference_pin``), the register nearest
the mean arrival of its clock at all three corners, so a budget counts
from the clock as the block's registers see it and not from the clock
pin. The files are written on the routed layout and read back on it, and
the flow stops unless the read-back gives the same constraints and the
same slack at every endpoint and corner.

The following table gives the port budgets of rxfe. The minimum delays
are 0.

==========================  =======  ==================  =================
Ports                       Clock    Max delay, func     Max delay, shift
                                     and mbist (ns)      (ns)
==========================  =======  ==================  =================
adc0 to adc3 data and sync  clk      2.6                 2.6
txp_in, txp_out             clk      3.7                 3.7
out_data, out_valid,        clk      3.3                 3.3
out_last, out_ready
dl_data, dl_valid,          dl_clk   8                   8
dl_ready
tms, tdi                    tck      20                  16
tdo                         tck      20                  8
scan_in, scan_out           chain    40% of the chain    16
                                     clock's period
==========================  =======  ==================  =================

``tdo`` is launched on the falling edge of ``tck`` and taken on the next
rising edge, so its budget counts against the rising edge. In shift mode
it gets 40% of the half period that it has.

The budgets of rxchan count from the partition's own clock arrival in
the same way. The following table gives them.

========================================  ================  =================  ==========
Ports                                     Max delay, func   Max delay, shift   Min delay
                                          (ns)              (ns)               (ns)
========================================  ================  =================  ==========
``adc_``                                  2.94              16                 -0.15
``cfg_``, txp_in, scan_in                 2.94              16                 0
``res_``, ``sts_``, scan_out              2.94              16                 0
txp_out                                   3.7               3.7                -0.6
========================================  ================  =================  ==========

Every partition port but ``txp_out`` is a wire between a register of the
top and a register of the partition, and the outside gets 40% of the
period each way. ``txp_out`` drives the top's own port through its port
buffer in the south band, about 15 um away, so it takes that port's
budget of 3.7 ns. The top times
that port from the mean clock arrival of its own port registers, which
is a partition's insertion delay later than the partition's clock pin,
and only the port buffer stands between the two pins. The partition
therefore holds
each bus word until 0.6 ns after its own clock arrival. With a minimum
of 0 ns the top's ports missed hold by up to 0.44 ns at the fast corner.

The ADC inputs pass only their port buffers in the south band, which are
kept from repair, so no hold buffer stands on them. The top clocks each
partition's registers in balance with its own, so the partition keeps
0.15 ns of hold margin on its ADC inputs. With a minimum of 0 ns the
top's ADC ports missed hold by up to 0.02 ns at the fast corner.

The following table gives the timing exceptions and their reasons.

====================================  ======================================
Exception                             Reason
====================================  ======================================
Paths between clk and dl_clk, and     Every crossing passes a two-stage
between clk and tck, each way: max    synchronizer, a Gray pointer or a word
delay of the faster clock's period    held behind a synchronized handshake.
without clock latency, no hold check  The bound keeps the skew between the
                                      bits of a pointer within one capture
                                      cycle.
Paths from rst_n, dl_rst_n and        The resets are asserted
trst_n: max delay of their own        asynchronously and released through a
clock's period without clock          synchronizer. A bound instead of a cut
latency, no hold check                still shows a long reset route.
====================================  ======================================

4.4 Load check
--------------

``make check-handoff`` reads each level's set in OpenSTA, for every mode
and corner: the kit's cell Liberty of the corner, the kit's SRAM Liberty
and the set's ``rxchan_CORNER.lib`` for rxfe, the netlist, the corner's
SPEF and the mode's SDC. It fails on a missing view, a command error, any
warning (a name that matches nothing, a module read as a black box), a
driver without parasitics or a finding of ``check_setup``, and prints
the worst setup and hold slack. It does not read the GDS or the LEF
abstract, and it does not compare the timing models with the netlist.
For rxfe it times the partitions through their Liberty models. Every
SPEF of the set is scaled to its corner as sign-off scales it, and the
partition's timing views come from the same extraction. The project
README gives the result of the check on the set of the latest release.

5 Supply
========

5.1 Taps
--------

Each rail has six taps on TopMetal2, three on the north edge and three on
the south, near one sixth, one half and five sixths of the width, with
VSS 25 um west of these points and VDD 25 um east. Each tap is a stub
30 um wide that runs from the rail's outermost strap on that edge to the
die edge, so a TopMetal2 wire of the chip meets every tap at the edge.
Where the other rail's strap lies between the stub and the edge, that
strap is cut 5 um clear of the stub and its pieces are joined through
the TopMetal1 grid. The taps are the block's only supply pins, and
sign-off feeds the grid at these twelve points alone.

The following table gives the taps and the straps from which they run.

=====  =====  ====================  ====================  ========================
Rail   Edge   Strap (y, um)         Tap (y, um)           Taps (x, um)
=====  =====  ====================  ====================  ========================
VSS    south  6.78 to 16.78         0 to 16.78            477.76 to 507.76,
                                                          1,513.28 to 1,543.28,
                                                          2,548.80 to 2,578.80
VDD    south  36.78 to 46.78        0 to 46.78            527.76 to 557.76,
                                                          1,563.28 to 1,593.28,
                                                          2,598.80 to 2,628.80
VDD    north  1,536.78 to 1,546.78  1,536.78 to 1,562.40  as VDD south
VSS    north  1,506.78 to 1,516.78  1,506.78 to 1,562.40  as VSS south
=====  =====  ====================  ====================  ========================

5.2 Grid over the block
-----------------------

The block carries its whole grid, so the chip adds no strap over it and
routes no wire across it on any layer. The grid runs TopMetal1 north to
south and TopMetal2 east to west, 10 um wide at a 60 um pitch, with
Metal5 straps over the banks and Metal1 rails along the rows. Over the
partitions it has its TopMetal2 straps, which join each partition's
TopMetal1 supply pins, and a TopMetal1 strap 10 um wide on each of those
pins.

The chip must feed all twelve taps from its grid outside the north and
south edges. The block's static drop is counted from the taps, and
the chip's drop up to them comes on top. The taps do not share the
block's current evenly. ``make power-table`` gives each tap's current at
peak and the static drop of each level from the layouts, and the
project README gives them for the latest release, with the models that
they rest on. The chip's wires to the taps must carry these currents,
times 1.25, within their EM limits.

6 Scan
======

Every flop but one is a scan flop on a chain of one clock domain,
shifting on the rising edge, with at most 1,000 flops a chain. The
chains enter on ``scan_in`` and leave on ``scan_out``, both on the west
edge.

The following table gives the chains. ``make check-scan-top`` prints the
length of each chain in the routed netlists, and the project README gives
the lengths of the latest release.

============  ========  =====================================
Bits          Clock     Content
============  ========  =====================================
4p to 4p+3    clk       the four chains of partition p
                        (p = 0 to 3), its bus stage included
16 to 21      clk       the top's clk registers
22            dl_clk    downlink receiver and FIFO write side
23            tck       TAP and MBIST request side
============  ========  =====================================

To shift, the tester sets ``test_mode`` and ``scan_en`` high and runs
``clk``, ``dl_clk`` and ``tck`` at 25 MHz (40 ns). In test mode every
reset synchronizer is bypassed, so each reset pin reaches its flops
directly and must be held high while shifting. The clock gates are open
while ``scan_en`` is high. Capture cycles run at the shift period with
``scan_en`` low and are not timed as a separate mode.

The ``tdo`` register is a falling-edge flop and is kept off the scan
chains, because JTAG requires ``tdo`` to change on the falling edge of
``tck`` and every chain shifts on the rising edge. It is reset by
``trst_n``.

7 Memory BIST
=============

MBIST is started and read through JTAG with the instructions of the rxfe
Interface Specification, section 8. A run proceeds as follows:

1. Load MBIST_CTRL (0b1000) and shift START = 1 with INVERT = 0.
   Update-DR requests the run.
2. The request disables acquisition and waits until the frame in
   progress has left on ``out_``, so no BIST data reaches the stream.
3. The controller runs March C- at 136 MHz on two banks at a time.
4. Load MBIST_STATUS (0b1001), wait at least 4 ``tck`` cycles in
   Run-Test/Idle, then capture and shift out its 18 bits. The clk domain
   copies the status at Update-IR, so each reading loads the
   instruction again. Repeat until DONE (bit 1) is set.
5. The banks pass when all FAIL bits (17:2) are 0.

A second run with INVERT = 1 makes every bank fail, which checks the
comparators. After a run the frame store content is undefined, both sets
are free, and acquisition stays off until ACQ_EN is written again through
the downlink. ``test_mode`` and ``scan_en`` must be low throughout.

8 Pass-through Bus
==================

The 128-bit transmit pattern bus enters on ``txp_in`` at the north edge
and leaves on ``txp_out`` at the south edge, registered twice on ``clk``
with exactly two cycles of latency. The first stage stands in the top,
near the ``txp_in`` pins. Each partition carries 32 bits of the bus on
its own tracks from its ``txp_in`` pins on the north edge to its
``txp_out`` pins on the south edge and holds the second stage, so
``txp_out`` is driven by flops inside the partitions.

Each quarter enters straight over the bus pins of its partition and
leaves straight under them, at a pitch of 0.96 um. ``u_chan0`` and
``u_chan2`` are mirrored, so their lowest bit is at the east end of the
group. The following table gives the groups.

=========  ========  ============================  ============================  ==========
Bits       Carried   txp_in, north edge            txp_out, south edge           Lowest
           by        (x, um)                       (x, um)                       bit
=========  ========  ============================  ============================  ==========
31:0       u_chan0   5.76 to 35.52                 3.84 to 33.60                 east end
63:32      u_chan1   1,047.36 to 1,077.12          1,053.12 to 1,082.88          west end
95:64      u_chan2   2,024.64 to 2,054.40          2,022.72 to 2,052.48          east end
127:96     u_chan3   3,066.24 to 3,096.00          3,072.00 to 3,101.76          west end
=========  ========  ============================  ============================  ==========

Both stages reset to zero, and each leaves reset through two
synchronizers in series, the core's and one of its own, so that no word
is taken while either stage is in reset. Counting the first rising edge
of ``clk`` after ``rst_n`` rises as edge 1, ``txp_out`` is zero up to
edge 6 and equals ``txp_in`` as sampled two rising edges earlier from
edge 7 on. In test mode the synchronizers are bypassed, and ``txp_out``
is zero at edges 1 and 2 and follows ``txp_in`` from edge 3. The bus is
not affected by ``dl_rst_n``, ``trst_n`` or acquisition.

9 Open Items
============

The design is not signed off. The open items, each with its figure and
the implementation run behind it, are listed in the Closed and open
section of the project README.

The hand-off set does not carry the sign-off extraction at maximum and
minimum RC, and its timing models cover the functional clocks only.
