.. =====================================================================
.. design_review.rst : review findings, fixes and covering tests
.. =====================================================================

==================
rxfe Design Review
==================

1 Findings
==========

The plan of rxfe was reviewed before design work by working concrete
cases through it and recomputing its budgets. Every finding below comes
with the case that fails. A serious finding loses or corrupts data,
raises no flag where one is needed, or misses a target. A minor one
fails only for some parameter values or operating patterns, or costs
area that the budget did not count.

Cycle numbers count from the cycle C in which the last sample of a frame
is presented on a ``res_`` port, as in the rxfe Design Specification,
section 5.1.

1.1 First review
----------------

The first review found the faults in the following table. Each fix is
now part of the rxfe Interface Specification or the rxfe Design
Specification.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With bank = a mod 8 and the row map a = 8p + s, the four
       partitions present slot s in the same cycle and all name bank s.
       The four slot 7 samples of step 127 are written in cycles C+1 to
       C+4, and the first word is taken at C+10, against 9. The output
       has no spare rate, so the delay carries into every later frame.
     - serious
     - Bank (a + 2 (a div 8)) mod 8. The row map and its transpose, the
       column map, are then free of contention and the latency is 7
       cycles.
     - workload (frame_latency_cycles), maps (column map, and the
       latency of a contending map)
   * - R2
     - With a step counter in each partition, ``adc2_sync`` 4 cycles
       after the others makes ``u_chan2`` take step 0 one window early.
       At every frame end its step 0 samples of frame N + 1 are written
       into the set of frame N before the swap, over that frame's step 0
       words, and no flag is raised.
     - serious
     - START reaches all four partitions in one cycle. Each sample is
       tagged with its frame and that frame's set when it enters its
       queue, and the frame controller keeps one record per frame
       parity, so a swap never redirects a sample. Skew is flagged
       (S1).
     - skew
   * - R3
     - After five register writes that were all read, ``rst_n`` alone
       clears the FIFO read pointer. The read side then sees a write
       pointer of 5 against 0 and replays five old writes, one of which
       enables acquisition. ``dl_rst_n`` alone moves the Gray pointer
       asynchronously, and a core reset alone turns an MBIST request
       standing in the TAP into a new run.
     - serious
     - Each crossing is flushed as a whole by a reset on either side,
       through a request and acknowledge handshake (S3 replaced the
       first fix, a combined asynchronous reset). A transfer in flight
       at a reset is lost.
     - resets, mbist (``rst_n`` while a START stands in the TAP)
   * - R4
     - A packet is cut after its header and address. The parser takes
       the next payload byte as a header and reads every later packet
       from the wrong byte. A one-byte checksum passes about one
       misread packet in 256, which writes arbitrary data to an
       arbitrary register.
     - serious
     - A start byte that is escaped inside packets and a CRC-16. After
       any error the parser waits for the next start byte. Bad packets
       are dropped and counted.
     - downlink
   * - R5
     - TAPS = 10 needs 3 partial sums per slot and rail, and TAPS/4
       gives 2, so the term of tap 8 is lost. Lengths 9, 11, 13, 14 and
       15 fail alike.
     - minor
     - ceil(TAPS/4) partial sums, with the coefficients zero-padded to a
       multiple of 4.
     - model tests at TAPS 8, 10, 12 and 16, and every testbench run at
       the chosen length
   * - R6
     - Frame N is draining at word 1,000 when JTAG starts BIST. The banks
       switch to their BIST port, whose read data shares ``A_DOUT``, so
       words 1,000 to 4,095 carry March C- data and end with
       ``out_last``. The first frame after BIST is then completed on
       undefined content.
     - serious
     - BIST stops acquisition and waits until the drain is idle. At its
       end the frame controller, the window counts and the read-ahead
       buffer are reset and both sets are free.
     - mbist
   * - R7
     - Every cycle of ``out_ready`` low delays all later frames, so one
       stall cycle per frame drops a frame after roughly 17 to 40
       frames, though no single stall is long. A map rewritten entry by
       entry across a frame boundary is applied half old and half new,
       and a map that is not a permutation silently returns stale data.
     - minor
     - The stall budget is stated and the lag is readable as
       OUTPUT_LAG. A frame is dropped whole, at its first sample. Maps
       are written to shadow copies and applied by a commit, which is
       rejected and flagged unless both maps are permutations.
     - stalls, overrun
   * - R8
     - With streets of 30.5 um between bank columns there are 126
       vertical tracks per street, 378 in all, against about 410 signals
       per crossing of the bank array (bus 128, four lanes of 45, a
       64-bit read return, BIST and drain control, clock, resets and
       scan). That is 108% of the tracks.
     - serious
     - The bus is kept out of the streets. It enters over the north
       corridors and leaves through the partition channels. The write
       lanes split between two streets, each budgeted at no more than 70%
       of its tracks.
     - floorplan derivation (track budget per street), global routing of
       the top with no overflow
   * - R9
     - An outline of 3,310 x 1,655 um leaves the top 1.22 mm2 beside the
       partitions and banks for about 0.35 to 0.48 mm2 of cells, 27 to
       40% against 53%. An outline derived from the utilizations is
       about 4.9 to 5.1 mm2, and four bank columns with streets do not
       fit its width.
     - serious
     - The outline is derived from the areas of the first synthesis at
       58% and 53%, and the bank arrangement is chosen to fit it (S6).
     - floorplan derivation, global routing of the top, utilization
       check
   * - R10
     - March C- on all 16 banks at once draws 16 x 47.7 pJ x 136 MHz,
       about 104 mW of SRAM power, against about 12.6 mW at 1.25 times
       the functional workload. The bank rows would droop by several
       percent, and the test would measure supply noise.
     - serious
     - BIST runs two banks at a time, about 13 mW, within the functional
       peak.
     - mbist, the BIST simulation on the final netlist, and the BIST
       power estimate in the IR and EM record
   * - R11
     - Hold on ``A_DIN`` and ``A_BM`` is 1.05 ns at the slow corner. A
       collar path of bank row 1 is about 0.62 ns with early derating,
       0.48 ns short. Fixing it pin by pin takes 4,352 delay cells,
       which the cell budget omits.
     - minor
     - Delay where nets fan out (lane roots, the write mux output and
       the BIST pattern bits), about 800 cells, counted in the top's
       budget.
     - sign-off timing, hold into the banks at every corner

1.2 Second review
-----------------

A second review of the fixed plan found the cases in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The four ``adc_sync`` inputs may lie up to 8 cycles apart and the
       start strobe may land at any phase of them, so the partitions can
       restart on different ADC samples. No flag shows it.
     - serious
     - All four ``adc_sync`` inputs must mark slot 0 in the same cycle.
       The top compares the partitions' ``sts_slot0`` and sets the
       sticky SYNC_SKEW flag on any difference. START reaches all four
       partitions in one cycle.
     - skew
   * - S2
     - The NCO phase accumulators are never aligned, so the channels
       have arbitrary relative I/Q phase.
     - serious
     - START clears every phase accumulator and every partial sum at the
       restart slot 0.
     - retune, workload
   * - S3
     - The combined reset of R3 clears flops of a running domain
       asynchronously. A write-side reset clears the FIFO read side in
       the middle of a register load.
     - serious
     - No flop is cleared asynchronously by another domain's reset. A
       foreign reset is synchronized in the receiving domain and acts as
       a synchronous flush with a request and acknowledge, so the first
       side's pointer or request is cleared only after the other side
       has stopped.
     - resets
   * - S4
     - After a dropped frame the next frame takes the set that the
       dropped one was refused, which may hold a complete frame that has
       not been sent, and overwrites it.
     - serious
     - A frame is dropped if its set holds a complete frame whose last
       word has not yet been read from the banks. A dropped frame marks
       no set full and causes no swap, and the next frame tries the same
       set.
     - overrun
   * - S5
     - Disabling and re-enabling acquisition, for example to retune,
       can complete a frame that holds samples of both settings.
     - serious
     - Enabling acquisition discards any partly filled frame and its
       queued samples and restarts the window counts at 0. Complete
       frames still drain.
     - retune
   * - S6
     - The bank array does not fit the outline derived at 53% top
       utilization, and the fallback of widening the outline relaxes the
       target.
     - serious
     - A bank arrangement whose derived outline meets 53% is chosen
       before layout and given in the rxfe Floorplan. Widening the
       outline is not an option.
     - floorplan derivation, global routing of the top, utilization
       check

1.3 Review after the first placement
------------------------------------

The first placement of the top (estimated wires, slow corner, ideal
clocks) showed that the same-cycle write estimate of section 2 does not
hold once the lanes cross the bank array. The architecture change that
followed was reviewed like the plan, with the result in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The placed top missed the 7.35 ns clock by up to 7 ns on paths
       that cross the bank array in one cycle. The BIST compare of bank 4
       (``bist_fail``) missed by 6.97 ns, because ``bist_pattern`` and
       ``bist_invert`` fan out to about 1,000 pins ahead of the capture
       compare and its 64-bit reduction. The same-cycle write from the
       queue heads through the arbiters, the grant and the collar lane
       select missed by 3.6 ns at ``A_ADDR`` of bank 6 and by 2.5 to
       3.4 ns at ``A_DIN`` and ``A_BM`` of banks 1 and 2. The grant back
       to the pop of queue 1 missed by 3.5 ns.
     - serious
     - The granted heads are registered as four write lanes beside the
       queues, with each bank's grant as a valid bit and lane number,
       and every collar writes from them in the next cycle. The pop
       stays in the grant cycle. A frame completes on the write that
       lands, so the latency is 8 cycles against 9. Each collar
       registers its own copy of the BIST controls, and the BIST
       controller holds the BIST port one cycle longer.
     - placement of the top, maps (latency of each map), mbist

1.4 Change after the first global route
---------------------------------------

Global routing of the top showed that the streets beside the lower centre
banks carry far more than their budget. The architecture change that
followed is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Global routing of the placed top overflowed by 63,918 tracks. At
       y = 800 um, beside bank 5, 730 nets had to reach the six banks
       below against 365 tracks at 70% in the two streets. Of these, 269
       were the outputs of the write and BIST select into the banks'
       pins, placed beside the crossbar, and 138 ran between gates of the
       read return, which synthesis built as one OR tree of 16 x 64 bits
       near the drain.
     - serious
     - Each collar selects its own lane and registers its write beside
       its bank. The read return is chained down each bank column, so
       one 64-bit word leaves each column, and synthesis keeps each
       collar as a module of its own. The signals between the lower six
       collars and the rest of the top fall from 778 to 286 in the
       synthesized netlist. The write lands one cycle later, and the
       drain reads the first words of a frame ahead during its last
       window, so the latency falls from 8 to 6 cycles. The read-ahead
       buffer goes from 8 to 4 words, so the top's clk flops stay
       within its six scan chains.
     - global routing of the top (nets across the line beside bank 5),
       maps (latency of each map)

1.5 Changes after the first routing pass
----------------------------------------

The first pass of the top through clock tree, routing and sign-off called
for the clocking and floorplan changes in the following table. They were
checked against the cases given there and change no function or latency.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A bank asks 0.364 ns of hold at the fast corner, and the tree
       reached its clock pin 0.12 ns after the collar register that
       drives it (``gen_bank[8]``, ``A_DIN[61]``, -0.345 ns). The tree
       and global route repair added 3,519 hold cells, 1,780 of the 2,214
       misses being bank inputs.
     - minor
     - Each bank's clock pin gets a buffer at the pin, fed from the tree
       two buffers above the net of its collar's write clock gate, so the
       bank is clocked ahead of the collar registers. The bank's input
       setup has about 5 ns to give, and its read path to the capture
       register gains the same time. Hold cells fall to 1,835.
     - clock tree and global route of the top (rxfe_route_2), sign-off
       slack and hold
   * - K2
     - Band C holds the collars of banks 10 and 11, 8 and 9, 14 and 15,
       at 104% of its rows at 30.24 um, and the collars spilled into band
       A and the corridors, whose wires then crossed the bank rows.
     - minor
     - Band C is 45.36 um and band A 41.58 um, which overflowed least
       of the heights tried.
     - global route of the top (rxfe_route_2)
   * - K3
     - Cells 1 um from a bank break the well rules NW.b1 (1.8 um),
       NBL.d (2.2 um) and NBL.c (3.2 um), 4,910 faults in the first
       sign-off DRC.
     - serious
     - Cells keep 3.5 um from every bank, and the lower bands grow from
       60.48 to 64.26 um. Banks that stood back to back broke NW.b1
       between their own wells (4,202 faults at commit 20620e0) and now
       stand one row apart.
     - sign-off DRC (rxfe_signoff_1 and later)
   * - K4
     - The 64 bus input buffers of a corridor, packed at its end beside
       bank 11, drew from a rail fed 43 um away, and sign-off read a VDD
       drop of 0.94% against 0.8%.
     - minor
     - Each corridor's bus inputs take its middle 200 um.
     - sign-off IR drop

1.6 Changes after the second routing pass
-----------------------------------------

The second routing pass found that the bands leading to the north bank
columns carried about 740 nets against about 414 tracks. The changes of
row N1 were reviewed afterwards against the specification and the routed
build of commit de35dae, and the review's cases are rows N2 to N5.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Over the west column 740 nets crossed x = 700 um against about
       414 tracks of bands A and C. A north collar took all four lanes
       (164 wires) through its band, its write sample drove data pins
       half a bank apart, and its read return went round a bank row to
       the next collar of its column. Each 26 um channel held half the
       bus and overflowed onto the partitions beside it.
     - serious
     - Banks 8 to 15 get their lane selected in the corridor on the way
       (41 wires), sample bit j drives the neighbouring pins 2j and 2j+1,
       read chains stay within one band (six feet into the drain's OR),
       the pairs abut and the bus goes down the streets, and the north
       columns stand 40 um inside the die edges. Latency is unchanged.
       The overflow after the tree falls from 4,847 to 2,900 tracks.
     - bench (all runs, latency 6), mbist, global route of the top
       (rxfe_route_3)
   * - N2
     - The lane registers were placed from x = 16.8 to 3,088.8 um, each
       pulled towards the selects and collars that it drives. A lane bit
       ran 2.49 mm to bank 14 with a load of 357 fF and a slew of
       1.85 ns, and sign-off on the unfinished route read -1.572 ns.
     - serious
     - Not fixed. A strip fence for the lane and grant registers in the
       centre band raised the overflow to 7,131 tracks or more, and a
       fence over the whole centre band to 15,947. A register stage
       would take the latency without read-ahead from 9 to 10 cycles.
       Open with the routing of the top.
     - sign-off slack (rxfe_signoff_3)
   * - N3
     - The 40 um gaps at the die edges held 983 cells (queue and lane
       registers), 84 to 89% of their area, instead of carrying wires
       from Metal5 over the banks to the bands, and 8,488 of 66,440
       router markers lay in them.
     - serious
     - Not taken. Closing the gaps to cells, with the output stream
       pinned beside bank 13 and the band A select regions cut to three
       rows, raised the overflow from 2,900 to 3,728 tracks at the same
       placer seed. Open with the routing of the top.
     - global route of the top (rxfe_route_3)
   * - N4
     - The BIST clock pin stayed on a tree leaf when the main clock pin
       got its early buffer (row K1), so the BIST address of bank 12 met
       hold at the fast corner by -0.048 ns (32 endpoints, every mode).
     - minor
     - A_BIST_CLK joins A_CLK on the bank's own buffer.
     - sign-off hold (rxfe_signoff_4)
   * - N5
     - Sections 4.9 and 8.2 of the rxfe Design Specification still put
       the bus through partition channels.
     - minor
     - Both sections describe the abutted pairs and the streets.
     - reading

1.7 Bus through the partitions
------------------------------

The top's routing record found the streets holding 64 bus wires each at
85% of their tracks, while the partitions' own vertical tracks were
unused. The change that carries each quarter of the bus through its
partition, with the second stage inside, was reviewed before its RTL was
written, against the requirements and the specifications. Its cases are
rows B1 to B6.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The top's first stage left reset two edges after ``rst_n`` rose
       and the partition's stage two edges later, behind the partition's
       own synchronizer. The word on ``txp_in`` at edge 3 was taken by
       the first stage and overwritten while the second stage was still
       in reset, so it was lost without a flag. The bench checked the bus
       only from edge 6 and would not have seen it.
     - serious
     - The first stage takes a second reset synchronizer of its own
       (``u_reset_bus``), so both stages leave reset together. The bus
       carries data from edge 7 (edge 3 in test mode), and the bench
       checks zero before that edge and data from it.
     - bench (resets and mbist runs; the frozen RTL fails the new check)
   * - B2
     - The 32 flops of the bus stage took the partition one row over at
       100:209, so band A would have lost a row (37.80 um).
     - serious
     - The partition aspect goes to 100:207 (534.72 x 1,099.98 um), and
       band A stays at 41.58 um.
     - floorplan of the top
   * - B3
     - At 13 and 14 taps the partition would hold 4,012 and 4,028 flops
       against the 4,000 of its four chains.
     - minor
     - None needed at the 12 taps used. The sizing table of the rxfe
       Design Specification, section 3.8, gives the new limit.
     - reading
   * - B4
     - The floorplan check allowed only R0 and MX, so the mirrored
       partitions would fail it.
     - minor
     - MY is allowed for the top.
     - floorplan check
   * - B5
     - The change's budget had the corridors free of the bus, while
       ``u_chan1`` and ``u_chan2`` take their quarters down the
       corridors, and it did not count the edge gaps, which take 32 wires
       and the first stage of ``u_chan0`` and ``u_chan3`` each.
     - minor
     - The cut budget of the rxfe Floorplan, section 4, counts every
       corridor and edge gap from the netlist.
     - cut budget in the top's floorplan
   * - B6
     - The placer would have put a port buffer on each ``txp_out`` port,
       up to 1 mm from the partition pin that drives it.
     - minor
     - The ``txp_out`` nets were kept without port buffers, like the ADC
       nets, until the south band under the partitions took the port
       buffers of all 180 ports, placed beside their pins (rxfe
       Floorplan, section 6).
     - floorplan of the top; sign-off's port buffer item

1.8 Read return of 32 bits a hop
--------------------------------

The cut budget found the read-return chains (64 bits a hop, six chains)
among the largest groups of wires at the centre band's mouths and where
band C meets the corridors. A change that returns the two samples of a
word on successive cycles over 32-bit chains, with reads at most every
other cycle and a third read stage in the drain, was reviewed before its
RTL was written. Its cases are rows C1 to C3, and the change was not
made.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Acquisition stopped (or an MBIST start) between about C-21 and C-1
       leaves a completing frame with no read-ahead. Word 0 is read at
       C+5 and, with the third stage, taken at C+10, over the 9-cycle
       bound.
     - serious
     - Not made.
     - reading (cycle model of the drain)
   * - C2
     - A 32-bit return a cycle matches the output rate with no margin, so
       a read slot lost while the drain waits on bank 0's last writes is
       never won back. With the column map frame 2 gets a gap of two
       cycles, and with an uncontended map whose bank-0 slots come last a
       frame takes 4,097 cycles with ``out_ready`` high.
     - serious
     - Not made. Returning two samples a cycle keeps the 64-bit hops.
     - reading (cycle model of the drain)
   * - C3
     - The change's latency figures were wrong: 6 with the row map, 8 with
       the column map and 12 with the contended map of the maps run, where
       OUTPUT_LAG would read 6 instead of 3.
     - minor
     - Not made.
     - reading

2 Checked without fault
=======================

The budgets in the following table were recomputed and found to hold.

================================================  ==========================
Budget                                            Result
================================================  ==========================
Rates, frame fill and drain                       hold
Queue depth of 8 for any permutation map          holds
Word address at the wrap of the time step         holds
SRAM read to capture register                     about 1.2 ns of slack
Same-cycle write to the farthest collar           about 1.4 ns of slack
Pass-through bus stages                           hold
Port budgets                                      hold
Latency count of 7 cycles                         holds
Drop in TopMetal1 through the channels            about 0.5%
Tap and via widths against the derated EM limit   hold
Static IR split between the levels                2.0% at 1.25 times peak,
                                                  at the limit
================================================  ==========================

The IR split has no margin, so neither level can borrow from the other.

The review of row N1 checked the cases in the following table and found
them to hold.

================================================  ==========================
Case                                              Result
================================================  ==========================
Write latency through a corridor lane select      grant and lane at C+1,
                                                  collar register at C+2,
                                                  write at C+3, as before
Read-ahead against a write in set 1               bank 8's write flag holds
                                                  the read back, as bank 0's
Interleaved halves                                pins 2j and 2j+1 are
                                                  11.24 um apart; BIST
                                                  backgrounds are solid
Longest read chain (centre, 8 collars)            about 2.9 of 6.6 ns
DOUT nets                                         at most 56.6 fF of 64 fF
Street with half the bus                          209 signals on 237
                                                  tracks, 88%
Bus pins at a street foot                         64 pins on at least 124
                                                  Metal2 and Metal4 slots
Die width                                         2 x 1,061.76 + 98.40 +
                                                  784.48 + 99.20 = 3,105.60
                                                  um
Scan                                              the selects hold no flops;
                                                  chains unchanged
================================================  ==========================
