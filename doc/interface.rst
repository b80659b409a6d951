.. =====================================================================
.. interface.rst : rxfe ports, registers and packet format
.. =====================================================================

==================================
rxfe Interface Specification
==================================

1 Overview
==========

rxfe takes 32 ADC channels in four groups of eight, demodulates each
channel to complex baseband, decimates it by four and stores the results
in a double-buffered frame store. Each frame holds 32 channels by 128
time steps and leaves in aperture order on a 32-bit valid/ready stream.
Configuration arrives as packets on an 8-bit downlink. Status and memory
BIST are reached through JTAG. A 128-bit transmit pattern bus passes
through with two cycles of latency.

Every figure that a testbench needs is given once in this document. The
arithmetic of the channel path is defined bit for bit in section 5 and is
implemented by the reference model under ``model/``.

2 Clocks and resets
===================

The block has three clocks, asynchronous to each other.

The following table lists them.

=========  ============  ============  =====================================
Clock      Period (ns)   Shift (ns)    Domain
=========  ============  ============  =====================================
clk        7.35          40            partitions, frame store, drain,
                                       configuration registers, MBIST
dl_clk     20            40            downlink receiver, FIFO write side
tck        50            40            JTAG TAP and its data registers
=========  ============  ============  =====================================

Each clock has its own active-low reset (``rst_n``, ``dl_rst_n``,
``trst_n``). A reset is asserted asynchronously and released through a
two-stage synchronizer in its own domain, so a domain leaves reset two
rising edges of its clock after the port rises. The pass-through bus
leaves reset two edges later than the rest of the clk domain (section
10). Clocks must run while a reset is asserted.

2.1 Reset of one domain alone
-----------------------------

A reset of one domain leaves the others running. No flop of one domain
is cleared asynchronously by the reset of another domain. Where a
crossing joins two domains, a reset on either side flushes the whole
crossing: the side whose reset is asserted requests a flush, the other
side sees the request through a two-stage synchronizer, stops reading or
requesting, clears its own half and acknowledges, and only then is the
first side's pointer or request cleared. Each side reopens when its own
reset has ended and the other side's acknowledgement has dropped. As a
result no old write or request is replayed after a reset, and a transfer
in flight at a reset is lost.

The following table gives the result of each reset.

==========  ===========================================================
Reset       Result
==========  ===========================================================
rst_n       Partitions, frame store, drain, configuration registers,
            status and MBIST controller return to their reset values.
            Acquisition is off. ``out_valid`` is low. The downlink FIFO
            is flushed, and ``dl_ready`` is low from the third rising
            edge of ``dl_clk`` after ``rst_n`` falls (section 7.1) until
            both sides are out of reset. The packet in progress and a
            register write in the FIFO are lost. A pending MBIST request
            is cleared, and a request standing in the TAP is not taken
            as a new one.
dl_rst_n    The downlink receiver drops any packet in progress (it is not
            counted as bad). The FIFO is flushed and ``dl_ready`` is low
            until both sides are out of reset. The clk domain keeps its
            registers and acquisition goes on.
trst_n      The TAP goes to Test-Logic-Reset with IDCODE selected. An
            MBIST run in progress completes; its result stays readable.
            No new MBIST run starts from the reset.
==========  ===========================================================

2.2 Modes
---------

=========  ===========  =========  ========================================
Mode       test_mode    scan_en    Use
=========  ===========  =========  ========================================
func       0            0          normal operation
mbist      0            0          March C- through the SRAM BIST ports
shift      1            1          scan shift, every clock at 25 MHz
=========  ===========  =========  ========================================

In test mode every reset synchronizer is bypassed, so resets are
controlled from the ports. Clock gates are enabled while ``scan_en`` is
high.

3 Ports
=======

3.1 Top level (rxfe)
--------------------

Inputs are sampled and outputs launched on the rising edge of the clock
named. Budgets count from the mean clock arrival at the port registers.

The following table lists the ports of the top.

==============  ====  =====  ========  ====  ================================
Port            Dir   Width  Clock     Edge  Function
==============  ====  =====  ========  ====  ================================
clk             in    1      -         S     core clock
rst_n           in    1      -         S     core reset, active low
adc0_data ..    in    12     clk       S     ADC samples of partitions 0..3,
adc3_data                                    two's complement
adc0_sync ..    in    1      clk       S     high with the slot 0 sample
adc3_sync
txp_in          in    128    clk       N     transmit pattern in
txp_out         out   128    clk       S     ``txp_in`` two cycles later
out_data        out   32     clk       E     I in 31:16, Q in 15:0
out_valid       out   1      clk       E     word valid
out_last        out   1      clk       E     last word of a frame
out_ready       in    1      clk       E     word accepted
dl_clk          in    1      -         E     downlink clock
dl_rst_n        in    1      -         E     downlink reset, active low
dl_data         in    8      dl_clk    E     downlink byte
dl_valid        in    1      dl_clk    E     byte valid
dl_ready        out   1      dl_clk    E     byte accepted
tck             in    1      -         E     JTAG clock
trst_n          in    1      -         E     JTAG reset, active low
tms             in    1      tck       E     JTAG mode select
tdi             in    1      tck       E     JTAG data in
tdo             out   1      tck fall  E     JTAG data out
test_mode       in    1      -         W     test mode
scan_en         in    1      -         W     scan enable
scan_in         in    24     chain     W     scan chain inputs
scan_out        out   24     chain     W     scan chain outputs
==============  ====  =====  ========  ====  ================================

The input and output delays are 2.6 ns on the ADC ports, 3.3 ns on the
output stream, 3.7 ns on the pass-through bus, 8 ns on the downlink and
20 ns on JTAG. Every port is driven by sg13g2_buf_4 and loaded with
20 fF.

Scan chains are assigned as follows. Bits 4p to 4p+3 are the four chains
of partition p. Bits 16 to 21 are the clk chains of the top, bit 22 the
dl_clk chain and bit 23 the tck chain. The RTL ties ``scan_out`` low;
chains are stitched after placement.

3.2 Channel partition (rxchan)
------------------------------

Every output of the partition is driven by a flop and every input lands
on a flop.

The following table lists the ports of the partition.

============  ====  =====  ====  ==========================================
Port          Dir   Width  Edge  Function
============  ====  =====  ====  ==========================================
clk           in    1      N     core clock
rst_n         in    1      N     reset, active low, synchronized inside
adc_data      in    12     S     ADC sample, two's complement
adc_sync      in    1      S     high with the slot 0 sample
txp_in        in    32     N     quarter of the pass-through bus from the
                                 top's first stage
txp_out       out   32     S     ``txp_in`` one cycle later, to the top's
                                 ``txp_out`` port
res_valid     out   1      N     result valid
res_first     out   1      N     first window after a start
res_tick      out   1      N     slot 0 result of a window
res_slot      out   3      N     slot of the result
res_data      out   32     N     I in 31:16, Q in 15:0
cfg_valid     in    1      N     command valid
cfg_addr      in    6      N     command address
cfg_data      in    24     N     command data
sts_sync_err  out   1      N     sticky: a sync arrived out of place
sts_slot0     out   1      N     high exactly 2 cycles after a slot 0
                                 sample is presented on ``adc_data``
test_mode     in    1      N     test mode
scan_en       in    1      N     scan enable
scan_in       in    4      N     scan chain inputs
scan_out      out   4      N     scan chain outputs
============  ====  =====  ====  ==========================================

The following table lists the partition commands.

=============  ===========  ================================================
cfg_addr       cfg_data     Command
=============  ===========  ================================================
0x00 .. 0x07   23:0         NCO frequency word of slot 0 .. 7
0x10 .. 0x1F   15:0         filter coefficient h[0] .. h[15]
0x20           -            START
0x21           -            STOP
0x22           -            CLEAR the sticky sync error
=============  ===========  ================================================

Coefficients above the filter length are ignored. Other addresses are
ignored.

A partition produces the eight results of a window in eight consecutive
cycles, slot 0 first, with ``res_tick`` high on slot 0. ``res_first`` is
high with ``res_tick`` on the first window after a START.

4 Channel partition operation
=============================

4.1 Deframer
------------

The deframer registers ``adc_data`` and ``adc_sync`` and counts slots 0
to 7, one per cycle. After reset the deframer is unlocked and its slot
counter starts at 0. Until the first ``adc_sync``, the sample on
``adc_data`` at the second rising edge of ``clk`` after the partition's
``rst_n`` rises (the fourth after the top's ``rst_n`` rises) counts as
slot 0, so the first sample that the deframer takes is slot 1. The first
``adc_sync`` realigns the counter, so the sample that carries it is
slot 0, and locks the deframer. A later
``adc_sync`` on a sample that the counter does not take as slot 0 sets
the sticky sync error and realigns the counter. Channel ``8p + s`` is
slot s of partition p.

A realignment while results are being produced stops them until the next
START, because the per-slot state cannot follow a jump of the slot
counter. Results of samples before the realigning sample still come out.
The frame in progress at the top then does not complete, and the
host restarts acquisition after reading SYNC_ERR.

4.2 Start and stop
------------------

START takes effect at the first slot 0 sample presented on ``adc_data``
at least one cycle after the command is presented on ``cfg_`` (the
restart sample). From that sample on, every slot's phase accumulator is
0, every partial sum is 0 and the decimation phase restarts, so the
sample of that period is sample n = 0 of every channel of the partition.
Results presented on ``res_`` up to the cycle after the restart sample
is presented on ``adc_data`` still come out, and the later results of
samples from before the START are discarded. The result of the sample
that completes window m of slot s is presented on ``res_`` exactly 15
cycles after that sample is presented on ``adc_data``
(rxfe_pkg::RESULT_LATENCY). STOP takes effect at the same point: no
sample from then on produces a result. If START and STOP are both
pending at one slot 0 sample, the later command takes effect.

Frequency words and coefficients take effect at once. A frame that
completes after a STOP keeps the frequency words and coefficients of its
START.

5 Channel arithmetic
====================

All values are two's complement. ``>>>`` is an arithmetic shift right,
which rounds towards minus infinity.

5.1 NCO
-------

Each slot has a 24-bit phase accumulator P and a 24-bit frequency word F.
Sample n of a channel uses P(n) = n F mod 2^24 and the accumulator then
advances. The sine and cosine of P come from a CORDIC in rotation mode:

1. u = P >> 8 (16 bits). The quadrant is q = u[15:14] and the angle is
   z0 = u[13:0], in units of 2^-16 of a turn.
2. x0 = 4974, y0 = 0. For i = 0 to 11: d = +1 if z_i >= 0, else -1;
   x_{i+1} = x_i - d (y_i >>> i); y_{i+1} = y_i + d (x_i >>> i);
   z_{i+1} = z_i - d A_i, with A = 8192, 4836, 2555, 1297, 651, 326,
   163, 81, 41, 20, 10, 5. x and y are 16-bit signed and z is 18-bit
   signed.
3. c = x_12 and s = y_12, each limited to -8191 .. 8191.
4. By quadrant, (cos, sin) is (c, s) for q = 0, (-s, c) for q = 1,
   (-c, -s) for q = 2 and (s, -c) for q = 3.

The gain 4974 is 8191 divided by the CORDIC gain of 1.6468. The results
lie within 10 LSB of 8191 cos and 8191 sin of the phase.

5.2 Mixer
---------

For a sample x (12 bits) the mixer gives I = (x cos + 512) >>> 10 and
Q = (-(x sin) + 512) >>> 10, each 16 bits.

5.3 Polyphase decimator
-----------------------

With TAPS coefficients h[k] (16 bits) the output of window m is, for
each rail z in {I, Q},

  acc(m) = sum over k = 0 .. TAPS-1 of h[k] z(4m - k),

where z(n) = 0 for n < 0, and the result is
y(m) = sat16((acc(m) + 2^14) >>> 15), limited to -32768 .. 32767. The
result of window m is complete when sample 4m has been taken. Window 0
is therefore complete at the first sample after a START.

6 Frame store and output
========================

6.1 Time steps and frames
-------------------------

The top counts the windows of each partition from its ``res_first``.
Window k of a partition is time step t = k mod 128 of frame k div 128.
All four partitions restart on the same sample when their ``adc_sync``
inputs mark slot 0 in the same cycle. The top compares the partitions'
``sts_slot0`` and sets the sticky sync skew flag on any difference.

6.2 Address map
---------------

Channel c = 8p + s maps to aperture index a = MAP[c] of the frame's
order: the row map when ORDER is 0, the column map when it is 1. The
sample of aperture index a at step t is stored in bank
(a + 2 (a div 8)) mod 8 of the frame's set, at word 64 (a div 8) +
t div 2, in half t mod 2 (half 0 is bits 31:0). Set 0 is banks 0 to 7
and set 1 banks 8 to 15.

6.3 Bank arbitration
--------------------

Each result queue holds up to 8 samples. In each cycle every bank writes
at most one sample. Where two or more queue heads name the same bank, the
bank grants them in round-robin order starting after the partition that
it granted last; the others wait. The order in which waiting samples are
written is free and does not change the stored frame.

6.4 Frame control
-----------------

A frame opens when its first sample enters a queue. While the frame
before it is open and not dropped (as with skewed partitions, section
6.1), it takes the other set. Otherwise it takes the set after the last
completed frame's set (set 0 after reset or MBIST). If the set that it
takes holds a complete frame whose last word has not yet been read from
the banks (section 6.5), the frame is dropped whole: none of its samples
is stored, the overrun count increments, and the next frame tries the
same set. A frame completes when the step 127 samples of all 32 channels
are written; its set is then full. A dropped frame marks no set full and causes no swap.

Enabling acquisition discards any partly filled frame and its queued
samples, and restarts every window count. Complete frames still drain.

6.5 Output stream
-----------------

The drain reads full sets in the order they completed. A frame leaves in
aperture order, a = 0 to 31, and for each a, t = 0 to 127, one word per
cycle while ``out_ready`` is high. ``out_last`` is high on the word of
a = 31, t = 127. Once ``out_valid`` is high, it and ``out_data`` hold
until the word is taken. From reset until the first word, ``out_data``
is 0. A set is free from the cycle after the one in which its last word
is read from the banks.

The first word of a frame is taken within 9 cycles of the cycle in which
its last sample is presented on a ``res_`` port, when ``out_ready`` is
high and no bank contention occurs. Every cycle of ``out_ready`` low
after that delays all later words by one cycle, and the delay adds up
over frames. The OUTPUT_LAG status field gives, for the latest frame, the
cycles from its completion to its first word taken.

7 Downlink
==========

7.1 Byte transfer
-----------------

A byte is taken on a rising edge of ``dl_clk`` where ``dl_valid`` and
``dl_ready`` are both high. ``dl_ready`` is low while the dl_clk domain
is in reset, while the FIFO is flushing and while it is full. The FIFO's
write side learns of ``rst_n`` through the flush request's synchronizer,
so after ``rst_n`` falls ``dl_ready`` can still take a byte at the next
two rising edges of ``dl_clk``.

7.2 Packets
-----------

A packet is the start byte 0x7E followed by seven payload bytes: the
register address, four data bytes (most significant first) and a CRC-16
(high byte first). The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021,
initial value 0xFFFF, no reflection, no final XOR) over the address and
data bytes. Inside a packet, a payload byte 0x7E or 0x7D is sent as 0x7D
followed by the byte XOR 0x20.

The receiver ignores bytes outside a packet. A start byte inside a packet,
even right after 0x7D, ends that packet as bad and starts a new one. Any
other byte after 0x7D is taken as that byte XOR 0x20. A packet whose CRC
does not match is bad. Each bad packet is dropped and counts in
BAD_PACKETS. A good packet writes its register.

7.3 Registers
-------------

Registers are written through the downlink only.

The following table lists the registers.

=============  ========  ======  ==================================================
Address        Name      Bits    Function
=============  ========  ======  ==================================================
0x00           CTRL      1:0     bit 0 ACQ_EN, bit 1 ORDER (0 row, 1 column)
0x01           COMMIT    -       apply both shadow maps
0x02           CLEAR     -       clear the sticky flags, BAD_PACKETS and OVERRUNS
0x10 .. 0x2F   ROW_MAP   4:0     shadow row map entry for channel 0 .. 31
0x30 .. 0x4F   COL_MAP   4:0     shadow column map entry for channel 0 .. 31
0x80 .. 0x9F   NCO_FREQ  23:0    frequency word of channel 0 .. 31
0xA0 .. 0xAF   COEF      15:0    coefficient h[0] .. h[15], all partitions
=============  ========  ======  ==================================================

Register bits that the table does not list are ignored. After reset,
ACQ_EN and ORDER are 0, both maps are active and shadowed as their
defaults (row map MAP[c] = c, column map MAP[8p + s] = 4s + p), and
frequency words and coefficients are 0.

Writing ACQ_EN from 0 to 1 sends START to all four partitions in one
cycle. Writing it from 1 to 0 sends STOP. A write that leaves ACQ_EN
unchanged sends neither.

A write to NCO_FREQ or COEF while ACQ_EN is 1 is ignored and sets the
sticky CFG_BUSY flag. A write to an address not listed is ignored and
sets the sticky BAD_ADDR flag. ORDER takes effect at the next frame that
opens.

A COMMIT checks each shadow map. If both are permutations of 0 to 31 they
become active at the next frame that opens, or at once while acquisition
is off, and a frame that is open keeps its maps. Otherwise neither is
applied and the sticky MAP_REJECT flag is set.

A write acts at the rising edge of ``clk`` at which its register takes
the new value and its command, if it has one, is launched on the
partitions' ``cfg_`` ports (START or STOP for a CTRL write that changes
ACQ_EN). When the write does not wait and no write waits ahead of it
(rxfe Design Specification, section 4.7), it acts at the latest at the
10th rising edge of ``clk`` after the rising edge of ``dl_clk`` that
takes the packet's last byte, at the periods of section 2. A COMMIT's
check ends 32 cycles after the COMMIT acts, and a frame that opens after
that takes the committed maps.

8 JTAG
======

The TAP's state machine, instruction register and data registers follow
IEEE 1149.1. The block has no boundary-scan register and no EXTEST or
SAMPLE/PRELOAD instruction, and every code that the table below does not
list selects BYPASS. The 4-bit instruction register captures 0b0001.
``tdo`` changes on the falling edge of ``tck`` and is driven in every
state, low outside Shift-IR and Shift-DR.

The following table lists the instructions.

===========  ============  =====  ==============================================
Code         Instruction   Bits   Data register
===========  ============  =====  ==============================================
0b0001       IDCODE        32     0x10FE0001, selected after reset
0b1000       MBIST_CTRL    2      bit 0 START, bit 1 INVERT (self-check)
0b1001       MBIST_STATUS  18     bit 0 BUSY, bit 1 DONE, 17:2 FAIL of bank
                                  0 .. 15. BUSY is set and DONE cleared
                                  when a request is taken, before the wait
                                  for the drain. DONE is set and BUSY
                                  cleared when the run ends.
0b1010       STATUS        64     see below
0b1111       BYPASS        1      bypass bit, captures 0
===========  ============  =====  ==============================================

An Update-DR of MBIST_CTRL with START set requests a BIST run. With
INVERT set the comparators expect inverted data, so every bank must
fail; this checks the comparators. The status registers are read from a
copy that the clk domain takes when MBIST_STATUS or STATUS is selected
by Update-IR; at least 4 TCK cycles must pass in Run-Test/Idle before
Capture-DR.

The following table lists the STATUS fields.

=======  ============  =====================================================
Bits     Field         Meaning
=======  ============  =====================================================
3:0      SYNC_ERR      sticky, a sync out of place in partition 0 .. 3
4        SYNC_SKEW     sticky, partitions not at slot 0 in the same cycle
5        MAP_REJECT    sticky, a commit of a map that is not a permutation
6        CFG_BUSY      sticky, a frequency or coefficient write while
                       acquiring
7        BAD_ADDR      sticky, a write to an unlisted address
15:8     BAD_PACKETS   count of bad packets, saturating at 255
23:16    OVERRUNS      count of dropped frames, saturating at 255
39:24    OUTPUT_LAG    cycles from completion to first word, latest frame,
                       saturating at 65,535
40       ACQ_EN        acquisition enabled
63:41    -             0
=======  ============  =====================================================

An event that meets a CLEAR in the cycle in which the CLEAR acts on the
status is kept: its flag stays set, and its count restarts at 1.

9 Memory BIST
=============

A START request disables acquisition (as a write of ACQ_EN = 0) and waits
until the drain has sent the frame in progress, so no BIST data reaches
``out_``. The controller then runs March C- on the banks two at a time
(banks 2j and 2j + 1 together, j = 0 to 7), with all-zero and all-one
words and every byte enabled: up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; down r0. A bank fails when any read differs from the
expected word. When the run ends, the frame controller, window counts
and read-ahead buffer are reset, both sets are free and acquisition
stays off until ACQ_EN is written again. The frame store content is
undefined after a run.

10 Pass-through bus
===================

``txp_out`` equals ``txp_in`` two rising edges of ``clk`` earlier, and
both register stages reset to zero. The first stage is in the top and
the second in the partition that carries the quarter (bits 32p to
32p+31 in partition p). Each stage leaves reset through two
synchronizers in series, the core's and one of its own, so that no word
is taken while either stage is in reset.

Counting the first rising edge of ``clk`` after ``rst_n`` rises as edge
1, ``txp_out`` sampled at edge k is zero for k up to 6 and equals
``txp_in`` sampled at edge k - 2 from edge 7 on. In test mode the
synchronizers are bypassed, so ``txp_out`` is zero at edges 1 and 2 and
follows ``txp_in`` from edge 3. While ``rst_n`` is low ``txp_out`` is
zero.
