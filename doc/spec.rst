.. =====================================================================
.. spec.rst : rxfe design specification
.. =====================================================================

=========================
rxfe Design Specification
=========================

1 Design
========

rxfe is the receive front end of a row-column ultrasound probe ASIC in
IHP SG13G2. It takes 32 ADC channels, mixes each to complex baseband
with its own NCO, decimates by four and writes the results into a
double-buffered frame store of 16 SRAM banks. Frames of 32 channels by
128 time steps leave in aperture order (row or column) on a 32-bit
valid/ready stream. A 128-bit transmit pattern bus passes through the
block on the core clock.

The block is built on two levels. The channel partition ``rxchan``
holds eight channels and is hardened once and placed four times
(``u_chan0`` to ``u_chan3``). The top ``rxfe`` holds everything else:
result queues, bank arbiters, the frame store, the drain, the downlink,
configuration and status, the JTAG TAP, memory BIST and the first
stage of the pass-through bus, whose second stage stands in the
partitions. Ports, registers, the packet format, the arithmetic
and the frame rules are defined in the rxfe Interface Specification.
This document describes how the design meets them.

1.1 Data flow
-------------

Each partition receives one 12-bit sample per cycle, slot 0 to 7 in
turn, so every channel is sampled once every 8 cycles. The partition
demodulates and filters every slot in one time-multiplexed pipeline and
presents the eight results of a decimation window on its ``res_`` port
in eight consecutive cycles. At the top, each result is tagged with its
frame, time step and bank address, queued, and written into the fill
set of the frame store. When a frame is complete the sets swap, and the
drain reads the full set in aperture order into the output stream while
the next frame fills the other set.

1.2 Rates
---------

The core clock runs at 136 MHz and sets every rate in the data path.
The following table derives them.

==================================  ===========================  ==============
Quantity                            Derivation                   Value
==================================  ===========================  ==============
Sample rate per channel             136 MHz / 8 slots            17 MS/s
Result rate per channel             17 MS/s / 4                  4.25 MS/s
Results per partition               8 per window of 32 cycles    0.25 per cycle
Results at the top                  4 partitions x 0.25          1 per cycle
Frame size                          32 channels x 128 steps      4,096 samples
Frame fill time                     4,096 samples at 1/cycle     4,096 cycles
Frame period                        4,096 x 7.35 ns              30.1 us
Output rate                         one 32-bit word per cycle    1 per cycle
==================================  ===========================  ==============

The output rate equals the input rate, with no spare cycle.
Section 5 shows what that means for stalls. The filter length does not
change any of these rates.

2 Clocks, resets and modes
==========================

2.1 Clock domains
-----------------

The block has three clocks, asynchronous to each other. Their periods
are given in the rxfe Interface Specification, section 2. The following
table lists what each clock drives.

==========  ============================================================
Clock       Units
==========  ============================================================
clk         partitions, result queues, arbiters, bank collars, frame
            controller, drain, FIFO read side, configuration registers,
            status, MBIST controller, pass-through bus
dl_clk      downlink receiver, FIFO write side
tck         JTAG TAP, MBIST request side, status snapshot read side
==========  ============================================================

The top's clk tree reaches each partition's clk pin through two
buffers of its own, placed over the pin. The tree builder reached the pins
so early that the partitions' registers, behind their own trees, ran
0.2 ns ahead of the top's registers after the tree and 0.4 ns after
routing, and the top's port registers stood up to 0.39 ns from the mean
of the combined design. The clock tree stage adds buffers in front of
each pin until the partition's registers, taken at the middle of the
clock tree paths of its slow view, meet the mean of the top's own
registers at the slow corner, and never more than 20 ps behind it
(``flow/rxfe/partition_clocks.tcl``). The ADC inputs reach the
partitions straight from the ports, so rxchan keeps 0.15 ns of hold
margin on them for the top's later clock (rxfe Integration Notes,
section 4.3).

Every signal that leaves its domain goes through one of the crossings
in the following table. No other path crosses between clocks.

==================  ============  =========================================
Crossing            Direction     Scheme
==================  ============  =========================================
Register writes     dl_clk > clk  Gray-pointer FIFO of 4 entries
                                  (``rxfe_cdc_fifo``) with a flush
                                  handshake
MBIST start         tck > clk     level request and acknowledge through
                                  two-stage synchronizers
                                  (``rxfe_crossing_jtag``), with a flush
                                  handshake
Status snapshot     clk > tck     toggle request to clk, then a copy held
                                  stable until the TAP captures it
Reset ports         port > each   two-stage reset synchronizer
                                  (``reset_sync``), bypassed in test mode
==================  ============  =========================================

The status snapshot is taken in the clk domain when Update-IR selects
MBIST_STATUS or STATUS and is read at Capture-DR. The copy is quasi-static
by the time it is captured because of the Run-Test/Idle wait stated in
the rxfe Interface Specification, section 8.

2.2 Resets
----------

Each domain has its own reset port, asserted asynchronously and
released through its own synchronizer. A reset of one domain alone
returns that domain to its reset values and leaves the others running.
The result of each reset is listed in the rxfe Interface Specification,
section 2.1. In short, ``rst_n`` stops acquisition and clears the frame
store control, ``dl_rst_n`` drops the packet in progress, and ``trst_n``
resets the TAP while a BIST run already started completes.

The partitions receive the top's synchronized core reset and
synchronize it again inside ``rxchan``, so they leave reset two clk
cycles after the top's clk domain. Acquisition is off after reset, so
the difference is not visible at the result ports. The pass-through bus
would show it, since its second stage is in the partitions: its first
stage therefore waits for the same two cycles behind a synchronizer of
its own (``u_reset_bus``), and the bus carries data from the seventh edge
after ``rst_n`` rises (rxfe Interface Specification, section 10).

No flop is cleared asynchronously by the reset of another domain. A
reset in one domain could otherwise clear a pointer or request while the
other side is reading it, for example the FIFO read side in the middle
of a register load. Each crossing is instead flushed as a whole through
a request and acknowledge handshake (``rxfe_crossing_flush``, one
instance on each side):

1. A reset on one side raises that side's flush request and closes it.
2. The other side sees the request through a two-stage synchronizer,
   closes in the same cycle, clears its own half and returns an
   acknowledge.
3. The first side sees the acknowledge and only then drops its request,
   with its own pointer or request already clear.
4. Each side reopens when its own request and acknowledge and those of
   the other side are all low.

The FIFO's pointer path is two stages longer than the request path, so a
side always sees the other side's flush request before the pointer jump
that the reset caused. An MBIST request standing in the TAP while the
clk side closes is acknowledged in the flush and never started. No write
or request is replayed after a reset of either side, and a transfer in
flight at the reset is lost.

2.3 Modes
---------

The block is timed in three modes. Each mode's constraints set
``test_mode`` and ``scan_en`` by case analysis to the values given in the
rxfe Interface Specification, section 2.2. The following table lists
what each mode covers.

=======  =================  ===============================================
Mode     Clocks             Paths timed
=======  =================  ===============================================
func     functional         every functional path, reset synchronizers in
                            use, clock gates driven by their enables
mbist    functional         the same paths with the banks' BIST pins live,
                            from the MBIST controller through each collar
                            to the comparators
shift    shift period       scan chains and ``scan_en`` fan-out, resets
                            from the ports, every clock gate open
=======  =================  ===============================================

Setup uncertainty is 0.22 ns and hold uncertainty 50 ps on every clock
in every mode. Capture cycles of scan test run at the shift period with
``scan_en`` low and are not timed as a mode of their own.

3 Channel partition (rxchan)
============================

3.1 Pipeline
------------

The partition is one pipeline used by all eight slots. Every stage
advances every cycle, and the per-slot state (phase accumulators and
partial sums) lives in rings of eight registers that bring each slot's
value to the head once every eight cycles, in step with that slot's next
sample. A sample travels with a tag of its slot, decimation phase,
restart flag and first-window flag, so no unit needs a slot counter of
its own.

The following table gives the pipeline stages, counted as the cycle in
which the register of the stage is loaded after ``adc_data`` is sampled.

=======  ====================  ===============================================
Cycle    Module                Work
=======  ====================  ===============================================
1        rxchan_deframer       port register of ``adc_data`` and
                               ``adc_sync``
2        rxchan_deframer       slot label, realignment, START and STOP,
                               tagged sample
3        rxchan_nco            phase ring update, angle register
4 to 8   rxchan_cordic         iterations 0 to 10, two per stage (the first
                               stage also takes iteration 0)
9        rxchan_cordic         iteration 11, limit to 14 bits, quadrant
10       rxchan_mixer          operand select by quadrant
11       rxchan_mixer          two partial products per rail, on the low and
                               high 7 bits of the sine or cosine
12       rxchan_mixer          sum and round to 15 bits
13       rxchan_decimator      partial products of every group, 15 x 8 bits
14       rxchan_decimator      partial-sum ring update, window output
15       rxchan_result         round, saturate, ``res_`` port register
=======  ====================  ===============================================

The 15 stages make up the result latency of the rxfe Interface
Specification, section 4.2, which the partition asserts. The longest
stage is the decimator's partial-sum update, which adds two partial
products and the ring value into a sum of up to 34 bits. It meets the
period after placement repair, as recorded with the implementation
runs.

3.2 Deframer
------------

``rxchan_deframer`` registers the ADC port, labels each sample with its
slot and checks ``adc_sync`` against the slot counter, as described in
the rxfe Interface Specification, section 4.1. ``sts_slot0`` is
registered from the slot label.

START and STOP from the command decoder are held pending until the next
slot 0 sample and take effect there (the restart sample). At the restart
sample the deframer raises ``flush`` for one cycle, which clears every
valid flag in flight, and tags the restart period with a clear flag. As
each slot of the restart period passes, the NCO loads 0 instead of that
slot's accumulator and the decimator starts that slot's partial sums from
0. Every channel of the partition therefore starts at phase 0 and
sample n = 0 on the same ADC sample period, and channels of different
partitions are phase aligned because START reaches all four partitions
in one cycle and their ``adc_sync`` inputs mark slot 0 in the same
cycle. The top checks the second condition (section 4.4).

A realignment moves the slot labels against the per-slot rings, so the
deframer stops results at that period until the next START clears the
rings (rxfe Interface Specification, section 4.1). A realignment before
the first START has no visible effect.

3.3 NCO
-------

``rxchan_nco`` keeps the eight 24-bit phase accumulators in a ring. The
head of the ring is the accumulator of the slot entering the stage. The
stage adds that slot's frequency word and passes the upper 16 bits of
the phase, before the addition, to the CORDIC, so sample n uses
P(n) = n F as section 5.1 of the rxfe Interface Specification requires.

``rxchan_cordic`` runs the 12 rotation iterations of that section in
six register stages. The first iteration always rotates by +45 degrees
from a constant start, so it shares the first stage with iterations 1
and 2. The last stage limits both outputs to 14 bits and carries the
quadrant to the mixer, which applies it.

3.4 Mixer
---------

``rxchan_mixer`` folds the quadrant into the sign of the sample. For
every quadrant the required cosine and negated sine are plus or minus
the CORDIC's c or s, so the mixer multiplies a 13-bit signed sample by
c or s directly. Each of the two multipliers is split into two partial
products, on the low and high 7 bits of c or s, which are summed and
rounded in the next stage. The result fits 15 bits because the magnitude
of x cos is at most 2048 x 8191.

3.5 Polyphase decimator
-----------------------

The filter length TAPS (parameter ``FILTER_TAPS`` in ``rxfe_pkg``, 8 to
16) sets the number of groups G = ceil(TAPS/4). The coefficients are
zero-padded to 4G taps, so a length that is not a multiple of 4 loses no
tap.

Window m of a slot is complete at its sample 4m. A sample of decimation
phase r contributes tap 4j + (4 - r) mod 4 to the j-th window still open
for its slot, counting from the next one to complete, for j = 0 to
G - 1. ``rxchan_decimator`` therefore computes G products per rail for
every sample and adds each into its own partial sum. The partial sums of
all slots are kept in flops as rings of 8 entries per group and rail,
8 x 2 x G sums in all. A phase 0 sample closes group 0, which leaves as
the window result, and moves groups 1 to G - 1 down by one, with the
last group starting at 0. A restart sample starts every group at 0
instead of the ring value.

Each 15 x 16 product is formed as two 15 x 8 partial products (the low
coefficient byte unsigned). The partial sums are 30 + ceil(log2 TAPS)
bits wide, enough for TAPS full-scale products without overflow.

3.6 Result register
-------------------

``rxchan_result`` rounds each window result to 16 bits with saturation,
as section 5.3 of the rxfe Interface Specification defines, and drives
the ``res_`` port from flops. The phase 0 samples of the eight slots
arrive in eight consecutive cycles, so the eight results of a window
leave in consecutive cycles with no buffer. ``res_tick`` marks slot 0,
and ``res_first`` marks the first window after a START.

3.7 Commands and status
-----------------------

``rxchan_config`` registers the ``cfg_`` port, decodes the commands of
the rxfe Interface Specification, section 3.2, and holds the eight
frequency words and the TAPS coefficients. Each of these registers has
its own clock gate enabled by its write. START, STOP and CLEAR become
one-cycle strobes to the deframer. The status outputs are the sticky
sync error and ``sts_slot0`` (section 3.2).

3.8 Sizing
----------

The filter length is the parameter that sets the partition's size. It
changes the number of product groups and partial-sum rings and nothing
else. It is set to the length whose synthesized partition comes nearest
16,000 cells. At the planned 12 taps the first synthesis gave about
16,200 cells, so TAPS stays at 12.

The following table gives the registers at three lengths, counted by
elaborating the RTL.

=====  ======  ================  ==============  ================
TAPS   Groups  15 x 16 products  Partial sums    Flops in rxchan
=====  ======  ================  ==============  ================
8      2       4                 32 x 33 bits    2,622
12     3       6                 48 x 34 bits    3,358
16     4       8                 64 x 34 bits    4,060
=====  ======  ================  ==============  ================

The counts include the 32 flops of the bus's second stage. The four scan
chains of a partition hold at most 4,000 flops (section 7.1). A length
of 13 taps or more would exceed that with the present RTL (4,012 flops
at 13 taps) and would need a fifth chain per partition, which the port
list does not provide.

4 Top (rxfe)
============

4.1 Units
---------

The top's data path runs from the four ``res_`` ports through the
result queues and the write lanes into the fill set, and from the drain
set through the read-ahead buffer to ``out_``. The following table lists
the top's units in data-flow order.

====================  ==================  =====  ===========================
Unit                  Module              Count  Main state
====================  ==================  =====  ===========================
Frame controller      rxfe_frame_control  1      window counts, two frame
                                                 records, active maps, lag
Address map           rxfe_address_map    5      none
Result queue          rxfe_result_queue   4      head and 7 entries
Arbiter and crossbar  rxfe_crossbar,      1,     four write lanes, last
                      rxfe_bank_arbiter   16     and registered grant per
                                                 bank
Bank collar           rxfe_bank_collar    16     write register, read
                                                 capture, copy of the BIST
                                                 controls, BIST fail flag
Drain                 rxfe_drain          1      read pointer, read-ahead
                                                 buffer of 4 words, count
                                                 of words read ahead
Downlink receiver     rxfe_downlink_rx    1      packet state, CRC
CDC FIFO              rxfe_cdc_fifo       1      4 entries, Gray pointers
Configuration         rxfe_config_regs    1      CTRL, shadow maps
Status                rxfe_status         1      sticky flags, counts
JTAG TAP              rxfe_jtag_tap       1      TAP state, IR, data
                                                 registers
MBIST controller      rxfe_mbist          1      March C- sequencer
JTAG crossing         rxfe_crossing_jtag  1      request, snapshot copy
Pass-through bus      rxfe_txp_pipe       1      128 bits (first stage)
====================  ==================  =====  ===========================

The downlink, configuration, status, TAP, BIST and their crossings are
grouped under ``rxfe_control``. SRAMs, clock gates and synchronizers are
used only through the wrappers ``sram_256x64``, ``clock_gate``,
``cdc_sync`` and ``reset_sync``.

4.2 Frame controller and sample tags
------------------------------------

``rxfe_frame_control`` counts the windows of each partition from its
``res_first`` and gives every arriving result its time step, its frame
and the set of that frame, following the rxfe Interface Specification,
section 6.1. The tag is fixed when the sample enters its queue, so a
swap never redirects a sample already queued. Two frame records, one for
even and one for odd frames, hold each open frame's set, its drop flag,
the map it uses and which partitions have written their last sample. Two
records are needed because a partition can still be writing step 127 of
one frame while another has opened the next.

A frame opens when its first sample enters a queue. While the other
record holds an open frame that is not dropped, the new frame is given
the other set, and otherwise the set after the last completed frame. If
that set is full, that is, it holds a complete frame whose last word the
drain has not yet read from the banks, the record is marked dropped, and
every sample of that frame is discarded at the queue input (section 6.4
of the interface specification). A frame closes when all four partitions
have written their step 127 slot 7 sample. A sample counts as written in
the cycle in which its write reaches the bank, two cycles after its
grant. A closing frame that was not dropped marks its set full in the
next cycle, which is the swap. A dropped frame marks no set.

Enabling acquisition (the START cycle) flushes all four queues,
discards arriving samples in that cycle and clears the window counts
and the open records. Full sets are kept and still drain. A frame whose
last samples were all granted before the START cycle is kept too, and
closes when its last write lands. The end of a BIST run clears every
record and also frees both sets.

The active row and column maps live here. A commit that passed the
permutation check in the configuration registers is copied into the
active maps in the cycle after it is raised, whether acquisition is on
or off, and a frame that opens in that cycle already takes the new map.
A frame copies the map of its order into its record when it opens, so a
commit reaches the next frame that opens and no frame that is open.

4.3 Address map and result queues
---------------------------------

``rxfe_address_map`` turns an aperture index, time step and set into the
bank, word and half of section 6.2 of the interface specification. The
bank is the low three bits of the index plus twice its group of eight,
modulo 8, so each group of eight apertures is rotated by two banks. With
the four partitions in step, slot s of the row map names banks s, s + 2,
s + 4 and s + 6, and slot s of the column map names four consecutive
banks. Both maps are therefore free of bank contention. A fifth instance
in the drain forms the read address.

Each ``rxfe_result_queue`` holds up to 8 tagged samples: a head register
and a FIFO of 7 entries. The head register is the top's input register
for ``res_``. A sample that finds its queue empty is at the head in the
next cycle and can be granted then. The queue carries data, bank, word,
half, frame record and a last-sample flag.

4.4 Sync skew check
-------------------

The frame controller registers the four partitions' ``sts_slot0`` and
raises the SYNC_SKEW event in any cycle where some but not all of them
are high. The status register holds it as a sticky flag. The four
``adc_sync`` inputs must mark slot 0 in the same cycle, and a skew of any
number of cycles is flagged. Each partition's frames still hold that
partition's own windows in order, so a skewed partition shifts its
channels in time but never writes into another frame's set.

4.5 Arbiter, crossbar and collars
---------------------------------

``rxfe_crossbar`` stands beside the result queues and holds one
``rxfe_bank_arbiter`` per bank. Each arbiter compares the bank fields of
the four queue heads with its own number and grants one requesting head
in round-robin order, starting after the lane it granted last (lane 0
wins the first contest after reset). The grant returns to its queue as a
pop in the same cycle, so a queue moves on by one sample per grant and
the depth of section 5.2 is unchanged.

The write takes the two cycles after the grant. The crossbar registers
every granted head as a write lane, and every arbiter registers its
grant as a valid bit and a lane number. Lanes and grants go to the
collars of banks 0 to 7, and in the next cycle each ``rxfe_bank_collar``
selects the lane that its grant names and loads it into its own write
register. The collars of banks 8 to 15 stand in band A and band C,
which the lanes reach through the corridors (section 8.2). Their lane is
therefore selected on the way (``rxfe_lane_select``, one per bank, kept
as a module of its own and placed in the corridor on the side of its
collar, at the height of the collar's band), and only the selected lane
travels on to the collar's write register. Either way the SRAM writes
from the write register in the cycle after, and only the choice of
address between write and read stands between the write register and the
SRAM pins. The following table lists the registers of the write path.

==============  =============  =========  ==================================
Register        Width          Place      Content
==============  =============  =========  ==================================
Write lane      4 x 41 bits    crossbar   sample, word and half of a
                                          granted head
Bank grant      16 x 3 bits    arbiters   write valid and lane number
Collar write    16 x 42 bits   collars    enable, word, half and sample of
                                          the bank's own write
==============  =============  =========  ==================================

Bank and set need no lane field, because every collar receives only the
grant of its own bank. A lane register loads only when its head is
granted, and a collar's write register only when its bank is granted.
Both are clock gated, and the enable bit is not. The crossbar carries
the last-sample flag and frame record of each granted head through two
registers, in step with the write, so the frame controller counts a
frame's last samples in the cycle in which they are written (section
4.2).

The two samples of a word are interleaved in the macro: bit j of the
lower sample (half 0) is macro bit 2j and bit j of the upper sample
(half 1) is macro bit 2j+1. Each collar drives sample bit j onto both
data pins 2j and 2j+1, which stand side by side, and the bit mask enables
the even bits for half 0 and the odd bits for half 1. The capture
register holds the word as the macro gives it, and the return reorders
it to the upper sample in bits 63 to 32 and the lower in bits 31 to 0.
BIST writes and compares whole words of equal bits, which the order does
not change. A write takes the address
port ahead of a read, but a drain read and a write never meet at one
bank. A full set takes no writes, because a frame takes a set only after
the last read of that set has been issued, and the drain reads a full
set from one cycle after its last write has landed. The only reads of a
set that is still filling are the read-ahead reads of section 4.6, and
the drain holds each of them back while bank 0 of that set has a write
to land. Each collar asserts in simulation that a read and a write never
meet.

The read data goes straight from the SRAM pins to the collar's capture
register, with no logic in between. Each collar drives zero unless it
holds the word just read, ORs its word into the return of the collar
behind it in its chain and passes the result on towards the drain. The
collars of banks 8 to 15 are chained within one band each. Banks 0
to 7 form one chain from the edge band through the foot band and the
three channels to bank 7, beside the head of the gap (section 8.2). The
drain's read mux is therefore an OR of six words. The following table
gives the chains.

==============  ====================================
Chain           Banks, from its head to the drain
==============  ====================================
Gap             0, 1, 2, 3, 4, 5, 6, 7
Band C, centre  9, 8
Band C, west    11, 10
Band C, east    15, 14
Band A, west    12
Band A, east    13
==============  ====================================

The chains and the final OR share the read-mux cycle, from the capture
registers into the read-ahead buffer, and nothing else is in that cycle.
The longest chain passes the eight collars of the gap. Synthesis keeps
each collar as a module of its own, because a flat build merges the
chains back into one OR tree of 16 words beside the drain, and the placer
then brings every bank's 64 capture bits to the drain.

The read request still reaches the collars in the cycle in which the
drain issues it, from the drain's registers through the address map and
the credit check. Every flop takes the synchronized core reset directly
at its reset pin, and no reset passes through logic.

4.6 Drain and output stream
---------------------------

``rxfe_drain`` reads the full sets in the order they completed, in
aperture order, one 64-bit word (two time steps) per read. A read is
issued when the set is full and the read-ahead buffer has room, counting
the reads already in flight, so ``out_ready`` never reaches the read
port in the same cycle. The returned word passes the read mux into a
buffer of 4 words (8 samples), and the output register presents the
even step first, then the odd one. ``out_last`` is set with step 127 of
aperture 31. The read of a set's last word frees the set.

Because the drain can read a word every cycle and the output takes one
every second cycle, the read-ahead buffer runs full in steady state, and
the last read of a frame comes about 11 cycles before its last word is
taken. Four words cover the three cycles from a read to the buffer. The
buffer held 8 words until each collar gained its write register, and
went down to 4 to keep the top's clk flops within the scan budget of
section 7.1.

The drain also reads ahead into a set that is still filling. Once every
partition has presented a step 127 sample of the frame in that set, the
frame controller permits read-ahead for the set. Every partition's step
125 was presented at least 57 cycles before and has been written, so
words 0 to 62 of aperture 0 hold their final data, and the drain reads
them while the buffer has room. Aperture 0 lies in bank 0 of the set.
The drain registers the grants of banks 0 and 8, and each read-ahead
read waits in a cycle in which that bank's collar writes.

Words read ahead stay at the tail of the buffer and are not sent until
their set is marked full. If the permission falls first, because
acquisition was disabled or restarted or the frame was discarded, the
drain drops them from the tail, clears any that are still in flight and
starts the set again at word 0. Read-ahead is permitted only while
acquisition is enabled, so a BIST start, which disables acquisition,
still finds the drain idle once the frames already complete have left.

4.7 Downlink and configuration
------------------------------

``rxfe_downlink_rx`` registers each byte, finds the start byte, removes
escapes, assembles address and data and checks the CRC-16, following the
rxfe Interface Specification, section 7.2. Good and bad packets both
enter the CDC FIFO, so the bad packet count is kept in the clk domain. A
start byte inside a packet ends it as bad and starts the next, so the
parser finds the next packet after any error. ``dl_ready`` keeps one
FIFO entry spare for the packet that may end in the next cycle.

``rxfe_config_regs`` takes one FIFO entry at a time. It holds CTRL, the
two shadow maps and the commit, sends START and STOP to all four
partitions in one cycle on a change of ACQ_EN, and forwards frequency
words (to one partition, by address) and coefficients (to all four) as
``cfg_`` commands while acquisition is off. A commit checks the shadow
maps one entry a cycle for 32 cycles, since 32 entries that contain
every value from 0 to 31 hold each once, and a commit that passes is
handed to the frame controller (section 4.2).

The FIFO head is held in the following cases, and the writes behind it
wait in the FIFO (``dl_ready`` falls once the FIFO is full):

- Every write waits while a BIST run is busy, from the request to the
  end of the run.
- Every write waits while a commit is checked, so that each write acts
  after the check's outcome. A CLEAR right behind a rejected commit
  therefore clears MAP_REJECT.
- Map writes and commits also wait in the two cycles in which a checked
  commit is handed over, so that the shadow maps stay stable until they
  are copied.
- A frequency or coefficient write waits for 23 cycles
  (RESULT_LATENCY + 8) from the cycle in which a STOP is presented on
  ``cfg_``, so that it cannot reach the last results of a frame that
  completes after the STOP.

No write waits for a frame boundary. A bad packet waits only while BIST
is busy or a commit is checked.

4.8 JTAG and memory BIST
------------------------

``rxfe_jtag_tap`` implements the IEEE 1149.1 state machine, the
instruction register and the data registers of the rxfe Interface
Specification, section 8. An Update-DR of MBIST_CTRL with START set
raises a level request, which ``rxfe_crossing_jtag`` carries to the clk
domain. A START that arrives while the previous request is still in its
handshake is dropped.

``rxfe_mbist`` then stops acquisition, waits 128 cycles for results
already inside the partitions to reach the queues, and waits for the
drain to go idle, so no BIST data can reach ``out_``. It clears the
collars' fail flags and runs March C- on bank pairs 2j and 2j + 1, one
pair at a time, through the banks' BIST ports. It broadcasts only the
operation, address, pattern, INVERT, pair and the clear of the fail
flags. Each collar registers its own copy of this broadcast and drives
its BIST pins and its comparator from the copy, so every broadcast net
ends at one flop per collar. The copy holds BIST active, the bank's own
read and write enables (the pair already decoded), address, pattern,
INVERT and the clear. Address, pattern and INVERT load only while BIST
is active and are clock gated.

Each collar generates its data word from its pattern and compares the
captured read data itself. The following table gives the steps of one
BIST read, counted from the cycle c in which the controller issues it.

=====  ================================================
Cycle  Step
=====  ================================================
c      controller output register
c+1    collar's copy of the controls
c+2    SRAM read through the BIST port
c+3    capture register, expected word
c+4    compare and sticky fail flag
=====  ================================================

The controller holds the banks on their BIST port for 5 cycles after its
last operation, so the last compare is made one cycle before DONE is set
and the frame controller, the window counts and the drain restart
(section 4.2). The INVERT run still fails every bank, because each
collar takes INVERT into its expected word.

4.9 Pass-through bus
--------------------

``rxfe_txp_pipe`` registers ``txp_in`` once on clk, and each
partition registers its quarter a second time in ``rxchan_txp_stage``
(bits 32p to 32p+31 in partition p). Both stages reset to zero. The
first stage of each quarter stands near its inputs on the north edge, in
the edge gap or corridor over its partition (section 8.2). The second
stage stands in the partition, whose own Metal2 and Metal4 carry the
quarter from its north pins to its south pins, so the bus takes none of
the top's tracks in the gap between the pairs. The top's ``txp_out``
ports are driven straight from the partitions' pins. The first stage's
reset passes a second synchronizer (section 2.2), so both stages leave
reset together.

5 Frame timing
==============

5.1 Latency budget
------------------

The first word of a finished frame must be taken within 9 cycles of the
cycle C in which the frame's last sample is presented on a ``res_``
port, when ``out_ready`` is high and no bank contention occurs. The
following table counts the register stages of that path by the clock
edge at the end of each cycle.

======  =====================  ===============================================
Edge    Stage                  Register loaded
======  =====================  ===============================================
C       input register         queue head of the last sample
C+1     arbitration            write lane and bank grant, queue pop
C+2     lane select            collar write register
C+3     write                  bank write from the collar register, frame
                               record updated
C+4     swap                   frame record closed, set marked full
C+5     output register        ``out_data`` and ``out_valid``, from the words
                               read ahead
======  =====================  ===============================================

The path has 6 register stages, one per cycle, so the first word is
presented in cycle C+6 and taken at the end of it. That leaves 3 cycles
in hand against the bound of 9. The SRAM read, the read capture and the
read mux are not on this path, because the first words of aperture 0
are read ahead from the first step 127 results on, which are presented
7 cycles before C (section 4.6). A frame that completes without its words
read ahead is read from the swap on, which adds those three stages and
gives 9 cycles.

With both default maps the last window of a frame writes with no
contention. Other permutation maps are allowed and can make queue heads
meet on one bank, and a head that waits for its bank holds the samples
behind it. Section 5.2 bounds the delay. With the partitions in step,
at least one of the last window's 32 samples is granted at every edge
from C-6 until all are granted, so the last grant comes at edge C+25 at
the latest instead of C+1, and the latency can reach 30 cycles. The
requirement binds the latency only without contention. The testbench
measures 6 cycles with the row and column maps and 9 with a map whose
last slot meets on one bank. Section 5.3 gives how the delay shows in
OUTPUT_LAG.

5.2 Queue depth
---------------

Every window of 32 cycles brings 32 samples, at most 8 from each
partition, and every bank accepts one write per cycle. As long as any
queue holds a sample, at least one sample is written in every cycle, so
all queues empty within the window that filled them, for any permutation
map. A queue therefore never holds more than the 8 samples of its own
partition's window, and a depth of 8 (the head register and 7 entries)
never overflows. The result queue asserts it in simulation, and the
testbench runs every map with that assertion live.

5.3 Stalls and output lag
-------------------------

The output has no spare rate. Every cycle with ``out_ready`` low while a
word is waiting delays every later word by one cycle, and a contended
last write does the same. This delay, the lag, adds up over frames and
is removed only by a dropped frame or a pause in acquisition. OUTPUT_LAG
reports, for the latest frame, the cycles from completion to its first
word taken (rxfe Interface Specification, section 8).

OUTPUT_LAG counts from the edge at which the frame's last write lands,
which is edge C+3 of section 5.1 only without contention. Without stalls
or contention it reads 3 while the latency is 6. A contended last write
therefore does not raise the OUTPUT_LAG of its own frame, although it
delays that frame and every word after it.

The stall budget follows from the drop rule. Let C be the cycle in which
the last sample of frame N + 1 is presented. Frame N + 2 opens 25 cycles
later, when slot 0 of the next window is presented, and needs the set of
frame N. Without lag, the first word of frame N is taken 6 cycles after
its own last sample, which was presented at C - 4,096, so its last word
is taken at C + 5. With the read-ahead buffer full, its last read is at
about C - 6. Frame N + 2 is therefore dropped once the accumulated lag
exceeds about 30 cycles, for example after about 30 frames with one
cycle of ``out_ready`` low in each. The exact outcome is given by the
rule in section 6.4 of the interface specification, which the reference
model implements. A dropped frame lets the drain catch up by one frame
period and clears the lag.

6 Memories
==========

The frame store has 16 banks of ``RM_IHPSG13_1P_256x64_c2_bm_bist``.
Set 0 is banks 0 to 7 and set 1 is banks 8 to 15. A set holds one frame
of 4,096 x 32 bits. The following table lists the figures of the macro
that the design depends on, from the PDK's LEF and Liberty at the slow
corner.

==============================  ===================================
Figure                          Value
==============================  ===================================
Outline                         784.48 x 118.78 um
Area of 16 banks                1.49 mm2
Clock to A_DOUT                 5.0 to 5.4 ns
A_DOUT load limit               64 fF
Hold on A_DIN and A_BM          1.05 ns at the fastest input slew
Hold on A_ADDR                  0.85 ns at the fastest input slew
Blocked layers                  Metal1 to Metal4
==============================  ===================================

The read time and the 64 fF limit leave no room for logic or wire
before the capture register, so each collar's capture register is placed
at its bank's A_DOUT pins. ``A_BIST_CLK`` is tied to the bank's clock,
``A_DLY`` is tied high, and the bank clocks are never gated.

The collar paths into A_DIN, A_BM and A_ADDR are short and meet setup
easily, but they miss the macro's hold time. Each bank's clock pin
therefore has a buffer of its own at the pin, fed from the tree two
buffers above the clock net of its collar's write clock gate, so that the
bank is clocked ahead of the collar registers that drive it, and the read
path from A_DOUT gains the same time. The rest of the hold is met with
delay cells. With the banks clocked ahead the top took 1,835 hold cells in
all, against 3,519 with the banks on the registers' level
(runs/rxfe_route_2.rst). Figures that rest on the macro's
Liberty, which has no extracted layout behind it, are estimates.

7 Test
======

7.1 Scan
--------

Every flop but one is a scan flop. Each chain holds flops of one clock
domain only, shifts on the rising edge and holds at most 1,000 flops. The
chain assignment to ``scan_in`` and ``scan_out`` bits is given in the
rxfe Interface Specification, section 3.1. The following table gives
the flop budget that this allows per domain.

==================  =======  =============  ================================
Domain              Chains   Flop budget    Content
==================  =======  =============  ================================
clk, per partition  4        4,000          the partition and its bus
                                            stage (3,358 at 12 taps)
clk, top            6        6,000          queues, collars, drain, maps,
                                            configuration, BIST, bus
                                            first stage (5,741 in the
                                            present synthesis)
dl_clk              1        1,000          receiver and FIFO write side
tck                 1        1,000          TAP and request side
==================  =======  =============  ================================

The exception is the TAP's ``tdo`` register, which changes on the
falling edge of ``tck`` as IEEE 1149.1 requires. It can join no
rising-edge chain and stays a plain flop, reset by ``trst_n``. In test
mode every reset
synchronizer is bypassed, so every asynchronous reset is controlled from
its port. Chains are stitched by placement after the first global
placement, and the RTL ties ``scan_out`` low.

7.2 Clock gating
----------------

Every register group with a load enable is clock gated by
``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper. The gate is forced
open while ``scan_en`` is high, so shift reaches every flop. The bank
clocks are not gated.

7.3 Memory BIST
---------------

BIST is started and read through JTAG and runs at 136 MHz through the
banks' BIST ports, two banks at a time. All 16 banks at once would draw
about 104 mW of SRAM power, against about 13 mW for one pair, which lies
within the 10 to 35 mW that the banks draw at the functional peak. The
grid is therefore sized by the functional workload, and BIST does not
measure supply noise. These power figures are estimates from the macro's
Liberty. The INVERT run checks the comparators themselves.

8 Floorplan and power
=====================

The floorplan is derived in the rxfe Floorplan document, and the figures
there are redone from each synthesis. This chapter summarizes it.

8.1 Outline
-----------

The die is a 2:1 rectangle. Its size follows from the measured cell
areas, counted with scan flops, at 58% utilization in the partitions and
53% at the top, where top utilization is the top's standard-cell area
over the core less the partition and bank outlines. The synthesis of
release 1.4 gave a core of 3,106.56 x 1,546.02 um at 53%, and a south
band of 11.34 um under the partitions for the port buffers of the ADC
inputs and bus outputs is added to it, which makes the die 3,106.56 x
1,562.40 um (1.988:1). That outline is held for later netlists, whose
cells then fill 53.3% (51.4% with the band counted, rxfe Floorplan,
section 2.2). The bank arrangement is chosen so that this outline holds
it, and the outline is never widened to fit the banks.

8.2 Arrangement and edges
-------------------------

The four partitions stand on the south edge in two abutting pairs,
``u_chan0`` and ``u_chan1`` at the west end and ``u_chan2`` and
``u_chan3`` at the east end, so no channel lies between partitions. Six
banks stand turned in the gap between the pairs, in three facing pairs
with a collar channel between the pin edges of each pair. Two upright
banks stand back to back at the foot of the gap, with a foot street on
either side. The head of the gap, over the turned banks, holds the hub of
the top (queue heads, arbiters, crossbar and drain). The other eight
banks stand in three rows over the pairs and the head, in a west, a
centre and an east column, and row 1 leaves its centre slot to the head.
The west and east columns stand 60 um inside the die edges, which leaves
an edge gap beside each. The following
table gives the place of every bank and the region that its pin edge
faces, which holds its collar.

===============  =========================  ==============================
Place            Banks, west to east        Pin edge faces
===============  =========================  ==============================
Foot, lower      0                          edge band, on the core's south
                                            edge
Foot, upper      1                          foot band, under the turned
                                            banks
Turned pairs     2 and 3, 4 and 5, 6 and 7  collar channel of the pair
Row 1            12, 13                     band A
Row 2            10, 8, 14                  band C
Row 3            11, 9, 15                  band C
===============  =========================  ==============================

Band A runs across the die over the partitions and holds the result
queues beside the collars of row 1. Band C runs across the die between
rows 2 and 3. The collar channels and the foot and edge bands hold only
the collars of the banks that face them and are reached only from the
head and the foot of the gap. ``clk`` and ``rst_n`` enter at the foot
of the west foot street, and both foot streets carry the wires into the
foot and edge bands and the lower ends of the channels. Between each north column
and the centre column a corridor over the pair holds the lane selects of
the north banks (section 4.5) and the rest of the top's logic, such as
the frame controller, the configuration registers and the downlink, close
to the hub. The rxfe Floorplan gives the sizes of these regions in
sections 3.2 and 5 and the choice of the arrangement in section 3.1.

Each quarter of the pass-through bus enters on the north edge straight
over the bus pins of its partition, in the west edge gap (``u_chan0``),
the west corridor (``u_chan1``), the east corridor (``u_chan2``) or the
east edge gap (``u_chan3``), takes its first stage there and crosses
band A into the partition. It leaves the partition's south edge straight
over its ``txp_out`` ports. The bus pins of a partition lie near its
east edge, so ``u_chan0`` and ``u_chan2`` are placed mirrored.

The following table gives the edge of every port group.

======  ====================================================================
Edge    Ports
======  ====================================================================
South   ADC inputs and ``txp_out`` (each group under its partition),
        ``clk`` and ``rst_n``
North   ``txp_in``
East    output stream, downlink, JTAG
West    ``test_mode``, ``scan_en`` and the scan chains
======  ====================================================================

The east and west pins lie above the partition tops, because the
partitions form both side edges below that height.

8.3 Layers
----------

The following table gives the layers of each level.

=========  ======================  =========================================
Level      Signal routing          Power grid
=========  ======================  =========================================
rxchan     Metal1 to Metal4        Metal5 and TopMetal1, supply pins on
                                   TopMetal1
rxfe       Metal1 to Metal5        TopMetal1 north-south and TopMetal2
                                   east-west, Metal5 straps over the
                                   upright banks' supply pins, no
                                   TopMetal1 pattern over the partitions
=========  ======================  =========================================

The banks block Metal1 to Metal4. Vertical wires pass them only in the
foot streets, the collar channels, the corridors and the edge gaps, and
horizontal wires cross them on Metal5 between the banks' supply
shapes.

8.4 Power grid
--------------

Each rail has six taps on TopMetal2, three on the north edge and three
on the south. They are the top's only supply pins. Over the partitions
the top has TopMetal2 straps, which join each partition's TopMetal1 supply
pins through vias, and a 10 um TopMetal1 strap on each of those pins.
A turned bank has no Metal5 straps, and the TopMetal1 straps over it
take stacked vias down to its Metal4 supply pins. A foot street that the
TopMetal1 pattern leaves without a supply gets a 2 um strap of it.

The drops of the two levels add, so the static IR drop limit of 2% at
1.25 times peak power is divided between them. Each level is allowed
0.8% of the 1.2 V supply (9.6 mV) at the workload's peak power, which is
1.0% at 1.25 times peak, and both together make 2.0%. The peak workload has
every channel at full rate, the banks swapping and the pass-through bus
toggling randomly every cycle, and the testbench's workload run gives
that activity.

Electromigration is checked for every supply segment and via at 1.25
times the peak current. The limit is 80% of the technology LEF's DC
limit derated to half for the ten-year rating, that is 40% of the LEF
limit. A segment on a cell's own pin shapes is taken at the cross-section
that the net's shapes cover and carries at most the current of the cells
whose shapes hold it, since those shapes lead only to their own devices.

8.5 Clock nets
--------------

Clock nets above the leaf buffers are routed at twice the minimum width
for the same lifetime rating. The leaf nets to the flops and bank clock
pins use the default width. The partition's rule doubles the spacing as
well. The top's rule keeps the default spacing, because with doubled
spacing the router left default-width wire on clock nets among the crowded
bands.

9 Verification
==============

9.1 Testbench
-------------

The self-checking testbench drives the top ports only and checks every
output word, flag and count against the reference model. The following
table lists its runs.

==========  ================================================================
Run         What it covers
==========  ================================================================
workload    continuous acquisition with ``out_ready`` high and the bus
            toggling randomly, every word of at least 3 frames checked.
            It prints drain_cycles, frame_latency_cycles and frames, and
            gives the activity for power
maps        row order, a change to column order during acquisition, and a
            row map that makes all four partitions contend, with the
            latency of each map printed
skew        ``adc_sync`` inputs up to 7 cycles apart (SYNC_SKEW), a sync
            out of place in one partition (SYNC_ERR, results stopped), a
            CLEAR and a restart on the new alignment
resets      ``dl_rst_n`` in the middle of a packet, ``trst_n`` in the
            middle of an MBIST request and ``rst_n`` with the downlink busy,
            each during acquisition, with a transfer offered as the reset
            ends and no old write or request replayed. The bus is checked
            at every edge after ``rst_n`` rises: zero up to edge 6 (edge 2
            in test mode) and ``txp_in`` of two edges earlier from then on
downlink    bytes outside packets, cut and corrupted packets, escaped data
            and CRC bytes, back-to-back packets, an unlisted address and
            writes while acquiring (BAD_PACKETS, BAD_ADDR, CFG_BUSY)
mbist       BIST started in mid-drain with no word sent during the run, a
            normal run that passes, an INVERT run that fails every bank,
            acquisition re-enabled, and ``rst_n`` while a START still
            stands in the TAP
stalls      one cycle of ``out_ready`` low per frame (OUTPUT_LAG one higher
            each time), a commit of a map that is not a permutation, a map
            rewritten and committed during acquisition, and stalls that grow
            until a frame is dropped
overrun     a stall of 10,000 cycles, after which the frame completed during
            the stall is sent before any later one, and the drops counted
retune      two channels of different partitions with equal samples and
            settings giving equal results, then acquisition stopped in
            mid-frame, retuned and re-enabled, with the partly filled frame
            discarded
==========  ================================================================

The workload run passes when drain_cycles is at most 4,096,
frame_latency_cycles (measured without contention) at most 9, and frames
at least 3. The queue overflow assertion is live in every run. All runs
together stay under 40 seconds, because the gate-level and mutant checks
repeat them.

9.2 Reference model
-------------------

The model is bit-true to the rxfe Interface Specification and has its
own tests. They compare the hardware's partial-sum form of the
decimator with the direct sum at 8, 10, 12 and 16 taps, check the NCO's
accuracy, run the address map and arbitration over the default and
contending maps with the queue depth of 8, and step the frame rules
through drops, swaps and a re-enable. The testbench reads the model's
vectors from ``tests/cases``.

9.3 Mutants and coverage
------------------------

Mutants are run from the first landing whose testbench passes, and
surviving mutants are answered with sharper tests. Line, branch and
toggle coverage are collected from RTL freeze on.

9.4 The project's own checks
----------------------------

The following table lists the checks that the project runs beside the
sign-off command.

======================  ====================================================
Check                   What it measures
======================  ====================================================
Scan shift              a pattern shifted through every chain of the
                        scan-inserted netlist, at each level, and a table
                        of each chain's length, clock domain and edge
Memory BIST             March C- through JTAG on the final netlists of
                        both levels, started during a frame's drain, at
                        zero delay and with the routed delays at the slow
                        and fast corners
Reset in four states    a short four-state simulation in which no control
                        output is unknown after reset
Flat timing             the partitions' parasitics read into the top's
                        timing, across every level-to-level path
IR and EM               static drop at 1.25 times peak power and current
                        against 2%, and every supply segment and via
                        against its derated limit
Clock width             every clock net above the leaf buffers at twice
                        minimum width
Floorplan targets       utilization, keep-outs, pin sides, macro
                        orientation, chain lengths and routing layers of
                        the placed design
Cut budget              the top's wires between placement groups at every
                        cut of the arrangement against 70% of its usable
                        tracks, in the floorplan stage (rxfe Floorplan,
                        section 4)
Memory BIST             March C- through JTAG on the final netlists of both
                        levels, every bank passing and failing with INVERT
Power table             per rail of each level, the static drop, the worst
                        segment and via of each layer and the current of
                        each supply tap at 1.25 times peak
Hand-off views          the hand-off set of each level read alone in the
                        timing tool in every mode and corner
Skew                    clock latency of the port registers of each level
                        and combined, within 2% of the period or 300 ps of
                        the mean
======================  ====================================================
