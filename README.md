# rxfe

rxfe is the receive front end of a row-column ultrasound probe ASIC in IHP
SG13G2 at 136 MHz. It takes 32 ADC channels in four partitions of eight,
mixes each channel to complex baseband with its own NCO, decimates it by four
in a polyphase filter, and writes the results into a double-buffered frame
store of 16 SRAM banks. Frames of 32 channels by 128 samples leave in aperture
order on a 32-bit valid/ready stream. Configuration arrives as packets on an
8-bit downlink, status and memory BIST are reached through JTAG, and a
128-bit transmit pattern bus passes through with two cycles of latency.

The design has two levels: the channel partition `rxchan` (about 16,000
cells, hardened once and placed four times) and the top `rxfe`, which holds
the banks, the crossbar, the frame controller, the drain, the downlink, the
TAP and the MBIST controller.

![rxfe routed: partitions over a south band of port buffers, six banks turned in the gap between them, two at its foot, eight in rows over the pairs, the top's Metal5 wiring in orange](doc/images/rxfe_routed.png)

## Release 1.5

Release 1.5's run, rxfe_release_6 (`make signoff` on a clean clone of
1ab78c6 with 7 layout threads and 8 sign-off threads, its pending list
that of fd63257, recorded in
[runs/rxfe_release_6.rst](runs/rxfe_release_6.rst)), gives:

- `rxchan`: **SIGNOFF PASS** (28 checks, among them the lock) in the
  modes func and shift at the slow, typical and fast corners; its layout
  is that of release 1.3.
- `rxfe`: **SIGNOFF PASS** (30 checks, among them the lock, levels,
  equiv, slack, electrical, ir, routing, DRC and LVS) in the modes func,
  mbist and shift at every corner.

The release carries the register path's mend of commit b005987 (RTL
freeze, below), the power window that ends before the ADC syncs move,
the top's supply sources on the taps' stubs at the die edge, the outline
of release 1.4 held for the new netlist and a third ECO pass
([runs/rxfe_route_9.rst](runs/rxfe_route_9.rst)).

Project checks of the release run: check-reset, check-scan,
check-scan-top, check-mbist, check-em, check-ir, check-flat-timing,
check-handoff and power-table pass; check-clock-width (22 of 908 nets)
and check-skew (the drain's 33 output registers in func and mbist at the
slow corner, up to 0.334 ns against 0.300 ns) fail and stand in
signoff/pending, as does the cut budget (33 of 44 cuts).
check-mbist-corners passes at both corners on the working build of the
same layout ([runs/rxfe_mbist_6.rst](runs/rxfe_mbist_6.rst)). The commits
after fd63257 change records and documents only.

**The design as a whole is not signed off**, because two of the
project's own checks fail. Each row below names the run that gave its
figure; [runs/README.rst](runs/README.rst) gives each run with its
commit.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, rxchan | 7.35 ns, setup and hold met at sign-off | setup +0.350 ns, hold +0.027 ns (its ADC input against its 0.15 ns margin) | rxfe_release_6 |
| Core clock, rxfe | 7.35 ns, setup and hold met at sign-off | setup +0.076 ns, hold +0.060 ns, recovery and removal met, in func, mbist and shift | rxfe_release_6 |
| Paths across the partition boundary, flat | met | setup +0.037 ns (+0.037 ns across the boundary), hold +0.060 ns at the fast corner (+0.089 ns across the boundary) | rxfe_release_6, `make check-flat-timing` |
| Routing of the top | no overflow, no violation | no routing, DRC or LVS fault at sign-off; the router reports 72 violations, all TopMetal1 faults on the partitions' supply pins alone, and the global route after the clock tree 334 tracks over, counting the blocked Metal5 strips as full | rxfe_release_6, rxfe_route_9 |
| Frame latency | at most 9 cycles without contention | 6 cycles (9 measured with a map whose last slot meets on one bank) | rxfe_release_6 (bench) |
| Drain of a frame | at most 4,096 cycles | 4,096 cycles | rxfe_release_6 (bench) |
| Frames checked | at least 3 | 4 | rxfe_release_6 (bench) |
| Partition cells | about 16,000 (filter of 12 taps) | 16,214 | rxfe_release_6 |
| Top cells | about 13,000 | 18,995 (17,339 logic cells) | rxfe_release_6 |
| Partition utilization | 58% | 58.0% at floorplan, 63.4% routed | rxfe_release_6 |
| Top utilization | 53% | 53.3% at floorplan over the core less the macros and the south band, 51.4% with the band (it holds the 180 port buffers), in the outline of release 1.4, held for the new netlist | rxfe_release_6 |
| Outline | 2:1 die, channels at most 30 um | 3,106.56 x 1,562.40 um (1.988:1, the south band of 11.34 um added after sizing); the partitions of a pair abut | rxfe_release_6 |
| Die area (goal) | rxfe at most 4,901,000 um2, rxchan at most 594,700 um2 | rxfe 4,853,689 um2, rxchan 587,935 um2 | rxfe_release_6 |
| Static IR drop at peak, per level | 0.8% | rxchan 0.069%, rxfe 0.713% (VSS; VDD 0.602%) | rxfe_release_6 |
| IR at 1.25 x peak, both levels | 2% | VSS 11.7 mV, 48.9% of the limit (VDD 9.9 mV) | rxfe_release_6, `make check-ir` |
| Supply EM at 1.25 x peak | 80% of half the LEF DC limit | rxchan 48.8% (Metal1 rails); rxfe Metal1 rails 86.7% (the south band's VSS rail under u_chan3), TopMetal2 62.9% | rxfe_release_6, `make check-em` |
| Clock nets above the leaves | twice minimum width | rxchan: all 134 nets on the double rule; rxfe: 886 of 908, while 22 carry 7.88 to 60.17 um of default-width wire (open) | rxfe_release_6, `make check-clock-width` |
| Port register skew | within 2% of the period or 300 ps of the mean | shift, and func and mbist at the typical and fast corners: within the bound; func and mbist at the slow corner: the drain's 33 output registers over 0.300 ns, worst 0.334 ns (open) | rxfe_release_6, `make check-skew` |
| Memory BIST on the final netlist | every bank passes, every bank fails with INVERT | zero delay: passes, and the BIST waits for the frame in progress. With the routed delays of both levels from SDF: passes at the fast and the slow corner, with 3 and 5 timing check violations, all at synchronizer first stages | rxfe_release_6, rxfe_mbist_6 |
| Scan | chains of one domain, at most 1,000 flops | 24 chains: 16 in the partitions (819 to 828 flops), 6 clk chains of the top (957 or 958), one of dl_clk (223) and one of tck (93); only the tdo flop is off the chains | rxfe_release_6, `make check-scan-top` |
| Power at the workload | - | 191.0 mW (the partitions and banks 164.0 mW), over the window from 47,360 to 146,825 ns, in which every channel runs | rxfe_release_6 |
| Mutants caught | 85% of all, 70% in control | rxfe 29 of 30, 19 of 20; rxchan 30 of 30, 20 of 20 | rxfe_release_6 |
| Coverage | 90% of lines and branches | rxfe 98.7% lines, 95.4% branches; rxchan 97.2%, 95.8% | rxfe_release_6 |

The filter length is 12 taps, the value within 8 to 16 that brings the
partition nearest its planned size (12,136 cells at 8 taps, 19,337 at 16).
The top is 45% over its planned size because of the registered write lanes,
the collar write registers and the read chains that timing and routing
called for (rxfe Design Review, rows P1, G1 and N1).

## Power integrity

`make power-table` gives, per rail, the static drop of each level at the
workload's peak, the combined drop at 1.25 times peak, the worst supply
segment and via of each layer at 1.25 times peak current, and the current
of each tap. Figures marked A rest on the partition's abstract (rxfe draws
each partition's power at the supply pins of its LEF abstract), and those
marked S on the banks' typical view alone. The tables below are those of
release 1.5 (rxfe_release_6, layouts of 1ab78c6), whose power window ends
before the ADC syncs move, and whose top is fed at its taps' stubs at the
die edge.

Static drop per rail (A: partition abstract, S: typical bank view):

| Rail | rxfe at peak | rxchan at peak | Both at 1.25 x peak | Limit at 1.25 x peak |
|---|---|---|---|---|
| VDD | 7.23 mV, 0.60% (A S) | 0.70 mV, 0.06% | 9.91 mV, 41.3% | 24.0 mV |
| VSS | 8.56 mV, 0.71% (A S) | 0.83 mV, 0.07% | 11.73 mV, 48.9% | 24.0 mV |

Worst supply wire or via of each layer at 1.25 x peak current, in % of 80%
of half the LEF DC limit. A cell pin segment carries at most its cells'
own current, which the drop solver exceeds where it puts several cells'
current on one node of a pin shape ([runs/rxfe_em_1.rst](runs/rxfe_em_1.rst)),
and a segment inside a via's own pad is measured across the pad:

| Layer | rxfe VDD | rxfe VSS | rxchan VDD | rxchan VSS |
|---|---|---|---|---|
| Metal1 rails | 56.4 | 86.7 | 48.2 | 48.8 |
| Metal1 cell pin segments | 38.9 | 50.7 | 29.4 | 22.1 |
| Via1 to Via3 | 28.1 | 28.1 | 5.6 | 5.5 |
| Metal4, bank pins | 35.3 (S) | 40.9 (S) | - | - |
| Metal4, via pads over turned banks | 23.7 (S) | 38.9 (S) | - | - |
| Via4 | 28.1 | 28.1 | 5.6 | 5.5 |
| Metal5 | 56.0 (S) | 51.9 (S) | no current | no current |
| Metal5, via pads over turned banks | 4.5 (S) | 7.1 (S) | - | - |
| TopVia1 | 18.8 (S) | 22.3 (S) | 4.0 | 3.9 |
| TopMetal1 | 17.6 (A) | 28.5 (A) | no current | no current |
| TopVia2 | 27.4 (A) | 31.4 (A) | - | - |
| TopMetal2 | 38.7 (A) | 62.9 (A) | - | - |

The worst Metal1 rail is the south band's VSS rail under u_chan3.

Current of each tap at peak (A S), west to east; the six taps of each
rail carry its 159.2 mA within 0.02%:

| Rail | Taps at x (um) | South edge (mA) | North edge (mA) |
|---|---|---|---|
| VDD | 542.76, 1,578.28, 2,613.80 | 33.4, 36.9, 34.7 | 17.9, 19.8, 16.5 |
| VSS | 492.76, 1,528.28, 2,563.80 | 24.7, 32.2, 30.9 | 16.5, 34.8, 20.1 |

## Closed and open

Closed:

- Sign-off of both levels: `rxchan` and `rxfe` each give SIGNOFF PASS in
  the release run, in every mode and corner, with the top's static drop,
  slew and load, routing, DRC, LVS and antenna rules, on the RTL after
  the register path's mend (rxfe_release_6).
- Function: the bench of both levels with its figures, among them the
  cases of the register path's mend, coverage, mutants, the reset and
  scan shift checks on the final netlists, the memory BIST on the final
  netlists at zero delay and with the routed delays of both levels at the
  slow and the fast corner, and the equivalence of each level's netlists
  to its RTL.
- Hand-off: `make all` collects each level's GDS, LEF abstract, Liberty at
  three corners, scan-inserted netlist, SPEF at three corners (scaled by
  corner as sign-off scales them) and a stand-alone SDC for every mode
  under `build/handoff/`, and `make check-handoff` reads each set alone in
  the timing tool. The chip's integrator finds pins, clocks, resets,
  timing model, supply taps, scan, MBIST and the bus in the
  [rxfe Integration Notes](doc/integration.rst).
- Power integrity: static IR drop of each level and of both together, and
  supply EM of both levels at 1.25 times peak, over the power window in
  which every channel runs, with the top fed at its taps' stubs at the die
  edge.
- Flat timing across the partition boundary in every mode and corner.
- Port buffers of the top: the 52 ADC inputs and 128 bus outputs have
  their port buffers in a south band of rows under the partitions (rxfe
  Floorplan, section 6).

Open (each in [signoff/pending](signoff/pending) with its figure):

- Clock net width of the top: 22 of 908 clock nets above the leaves carry
  7.88 to 60.17 um of default-width wire (`make check-clock-width`). The
  nets that the check names are among the 265 whose double-width rule the
  global router dropped to relieve congestion.
- Port register skew of the top in func and mbist at the slow corner: the
  drain's 33 output registers stand up to 0.334 ns from the mean against
  0.300 ns (`make check-skew`), behind three levels of buffers under the
  drain's output clock gate. Taking out the middle level in the ECO stage
  made it worse (0.366 ns), since the one buffer left then drove the
  registers' whole spread ([runs/rxfe_release_6.rst](runs/rxfe_release_6.rst)).
- The cut budget finds 33 of 44 cuts over 70% of their tracks, the collar
  channels at up to 184% (rxfe Floorplan, section 4.3).

The design is not signed off, because the two project checks above fail.
No script or patch of an earlier ECO or metal change stands apart from
the flow: the ECO stage is part of `make`.

## RTL freeze

RTL freeze was declared at commit 9907b41. Two RTL changes were made
after it. The first, at commit d14c0a8, was made for the reason in the top's routing record
(runs/rxfe_route_4.rst, section 2.1): the pass-through bus is carried
through the partitions, 32 bits in each, with its second stage inside the
partition and its first stage in the top behind a reset synchronizer of
its own. The change was reviewed against the requirements and the
specification before its RTL was written (rxfe Design Review, rows B1 to
B6); bench, mutants, coverage and the equivalence proofs ran again on it,
and `rxchan` was signed off again on the new RTL.

The second, at commit b005987, mends two faults of the top's
register path. A COMMIT that waited for a frame to open held the map
writes behind it at the downlink FIFO's head, and after an ADC resync no
frame opens until the START that a CTRL write behind them brings, so the
downlink stopped for good. A CLEAR right behind a rejected COMMIT acted
before the reject landed and left MAP_REJECT set. A checked commit now
enters the active maps at once (a frame copies its maps when it opens, so
the commit still reaches the next frame that opens), every write waits
while a commit is checked, and a frequency or coefficient write waits 23
cycles after a STOP, so that writes released together cannot reach the
last results of a frame that completes after the STOP (rxfe Design
Specification, section 4.7). The bench has a case for each fault, and
both fail on the RTL before the change. Bench, mutants and coverage ran
again on it, the equivalence proofs in the sign-off runs. `rxchan`'s RTL
is unchanged, and its sign-off ran again with the new bench. The top's
outline is held at that of release 1.4 (rxfe Floorplan, section 2.1).

## Weaknesses and misses

- The bench's case of a STOP followed by tuning writes aims the STOP from
  the design's measured delays (about 13 cycles from a COMMIT's last byte
  to its acceptance, 33 to 35 cycles a check). If the register path gets
  more than about 9 cycles slower, the case stops catching a missing
  hold after STOP without reporting it. Only its coefficient write can
  fail it: a sample's phase uses the frequency word of the slot's
  previous sample.

- Two mutants survive, and neither can be seen at any port. In
  `rxchan_deframer`, `sample_data` without its reset is loaded from the
  ADC input on every edge and read only under `sample_valid`, which is
  reset and rises no earlier than the edge that loads it, so its reset
  value never reaches an output. In `rxfe_config_regs`, with the
  `coef_write` condition of `cfg_data` inverted, `cfg_data` changes in
  cycles where `cfg_valid` is low, which no partition reads, and in a
  coefficient write it keeps the word loaded one cycle before, which is
  the same word: the downlink FIFO loads its output three cycles before
  it offers it, and accepted writes are at least four cycles apart. Both
  stay listed as weaknesses of the bench.
- `rxchan` holds +0.027 ns of hold at the fast corner in shift mode, from its `adc_sync` input against the 0.15 ns margin it keeps there, and +0.053 ns at its `cfg_data[14]` input.
- The partition's sign-off equivalence rests for 312 of its 9,954 compare
  points on 20,000 random cycles, not on a proof.
- The `tdo` register is a falling-edge flop and stays off the scan chains,
  because JTAG needs `tdo` to change on the falling edge of `tck`.
- `check-mbist-corners` passes on the layouts of releases 1.2 to 1.5, but on those
  of the release runs rxfe_release_1 and rxfe_release_2 bank 8's core clock
  took two rising edges at the slow corner in the cycle where `A_BIST_EN`
  falls after each run. In the
  kit's model the core clock is a multiplexer of the two clock pins'
  delayed copies, selected by `A_BIST_EN`, which neither the model nor the
  Liberty checks against the clocks, and the negative timing checks shift
  the two copies apart, so other delays can bring it back. No memory
  enable is active then, and every result was right (runs/rxfe_mbist_1.rst
  to runs/rxfe_mbist_6.rst). The cure would be an RTL change after freeze
  and was not made.
- The EM check holds a segment on cell pin shapes to the cells' own
  power in sign-off's power table, so a fault in that table would hide
  there. It does not model where the drop solver puts each cell's current.
- Placement and global routing estimate wires with the platform's via
  resistance, a tenth of the technology LEF's, because with the LEF's the
  top's overflow after the clock tree rose from 188 to 412 to 746 tracks.
  Their setup reads up to 1 ns better than the route's extraction; the
  ECO stage's repair on that extraction takes it back. The flow's final
  setup (+0.044 ns) lies 0.032 ns under sign-off's (+0.076 ns), and its
  hold (+0.100 ns) 0.040 ns over sign-off's (+0.060 ns) on the layout of
  1ab78c6.
- The top's routing is thin in margin: 7% of the die asks more than
  detailed routing can fill, and the global router counts the blocked
  Metal5 strips as overflow (334 tracks on run 9). The ECO stage's result moved
  from layout to layout among the variants tried
  ([runs/rxfe_route_7.rst](runs/rxfe_route_7.rst)), so a small change of
  netlist or placement can bring routing faults or a setup miss back.
- The south band's rows take their supply from TopMetal1 stubs, one a
  partition supply pin, and VDD only through one south VDD tap a pair of
  partitions; its VSS rail under u_chan3 reaches 86.7% of the EM limit.
- The top's utilization is 53.3% over the core less the macros and the
  south band, and 51.4% with the band, against 53%: the band is added to
  the core after sizing so that the bands and streets keep their heights,
  and the outline of release 1.4 is held for the later netlist.
- The flow's final report and sign-off disagree on a few slew and load
  pins (two on 4be6ead, one on 5623f77, none on 1ab78c6), so the flow
  cannot see the last electrical faults before sign-off.
- The layout moves far with small changes: the widened VSS strap, which
  changes no placement or routing layer, changed the clock tree, and the
  ECO stage failed on three of the five layouts tried before its router
  calls were changed ([runs/rxfe_route_8.rst](runs/rxfe_route_8.rst)).
- The ECO stage's routing rounds can reroute a net that its repair has
  just mended the long way round a full area, where only a further pass
  sees it: with two passes the layout of 1ab78c6 ended at -0.447 ns with
  two slew and five load faults, and three passes closed it
  ([runs/rxfe_route_9.rst](runs/rxfe_route_9.rst)).
- The cut budget's model and the global router disagree at the head of
  the gap (the model 134% and 154%, the router nearly free) and in band C
  (the model counts about 35% fewer nets); its open figures are checked to
  0.1%, so any floorplan change needs them measured again.
- The locked limits write `cells` as a ceiling of twice the plan, while
  the sign-off command reads it as the planned size and allows 1.5 times
  it. Nothing fails on it.

## Building

Tools needed: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS counts as signed off), the synthesis, place-and-route,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Verilator and Python 3 with pytest and numpy.

The test command is `make test`: the reference model's tests, the partition
flow through global placement with its equivalence proof and floorplan check,
the early constraint checks of both levels, and the lock, design, bench,
coverage and mutant checks of both levels. `.ci/run` installs what it needs
and runs it.

`make signoff` builds both levels, runs each
level's whole sign-off and then every check below, and fails at the end if
any of them failed. `make all` builds both levels to GDS and collects the
hand-off set; `make fresh` rebuilds from the committed files alone in a
folder of its own; `make pictures` draws the routed pictures from the GDS.
The memory BIST with routed delays (`make check-mbist-corners`) runs for
about two hours and stands apart.

The project's own checks, which sign-off does not make, run with `make
checks` or one by one, as listed below. Each takes the latest netlist or
layout under the build folder, or the file named in its variable.

| Target | Check | Input |
|---|---|---|
| `check-reset` | four-state run of the RTL of rxfe and the synthesized partition: every control output known from two cycles after reset is asserted | `RESET_NETLIST` |
| `check-scan` | a pattern shifted through every chain of the partition's placed or routed netlist, with the table of chains | `SCAN_NETLIST` |
| `check-scan-top` | the same through every chain of the routed top, with the partition's netlist | `SCAN_TOP_NETLIST` |
| `check-mbist` | March C- through JTAG on the top's netlist at zero delay: the BIST waits for the frame in progress, no bank fails, then every bank fails with INVERT | `MBIST_NETLIST` |
| `check-mbist-corners` | the same with the routed delays of both levels from SDF, at the slow and the fast corner, with every timing check on | `MBIST_NETLIST`, `MBIST_SPEF` |
| `check-clock-width` | every clock net above the leaf buffers of each routed level on the double-width rule | `CLOCK_DEF`, `TOP_CLOCK_DEF` |
| `check-em` | every supply segment and via of each level at 1.25 times its sign-off current, against 80% of half the technology LEF's DC limit; a segment on cell pin shapes carries at most its cells' own current from sign-off's power table, and a segment inside a via's own pad is measured across the pad | `BLOCK_RUN`, `TOP_RUN`, `BLOCK_DEF`, `TOP_DEF` |
| `check-ir` | static drop of the partition and the top added per rail at 1.25 times peak power, against 2% of the supply | `BLOCK_RUN`, `TOP_RUN` |
| `check-flat-timing` | setup and hold of the top read with each partition copy's netlist and parasitics, in every mode and corner (`FLAT_LEVEL=rxchan` times the partition alone) | `TOP_RUN`, `BLOCK_RUN` |
| `check-skew` | clock latency of every register per level and combined, with the port registers within 2% of the period or 300 ps of the mean | `TOP_RUN`, `BLOCK_RUN` |
| `check-handoff` | each level's hand-off set read alone in OpenSTA for every mode and corner: no missing view, warning, unannotated driver or `check_setup` finding, with the worst setup and hold slack | `BUILD` |
| `power-table` | the power integrity table above, which fails where a figure misses its limit or the taps do not carry the rail's current | `TOP_RUN`, `BLOCK_RUN` |

Documents are in [doc/](doc/): the rxfe Design Specification, the rxfe
Interface Specification, the rxfe Floorplan, the rxfe Design Review and
the rxfe Integration Notes.
