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

![rxfe routed: partitions on the south edge, six banks turned in the gap between them, two at its foot, eight in rows over the pairs, the top's Metal5 wiring in orange](doc/images/rxfe_routed.png)

## Release 1.3

Release 1.3 builds the layouts of commit 9874e91. Its release run,
rxfe_release_4 (`make signoff` on a clean clone of e5b2a94, which after
9874e91 changes the pending list alone, with 7 layout threads and 8
sign-off threads, recorded in [runs/rxfe_release_4.rst](runs/rxfe_release_4.rst)),
gives the figures below. The commits after e5b2a94, up to the one of this
README, change records and documents only. The verdicts are:

- `rxchan`: **SIGNOFF PASS** (28 checks, among them the lock) in the
  modes func and shift at the slow, typical and fast corners.
- `rxfe`: **SIGNOFF OPEN**. Every check passes but the electrical one,
  among them lock, bench, equivalence, crossings, macros, grid, power,
  static IR, routing, antenna, DRC, LVS and slack in every mode and
  corner; electrical stays open in signoff/pending.
- the project's own checks: check-reset, check-scan, check-scan-top,
  check-mbist, check-em, check-ir, check-flat-timing, check-handoff and
  power-table pass. check-clock-width (6 of the top's 700 clock nets) and
  check-skew (41 of bank 15's collar registers in shift mode at the slow
  corner) fail and stand in signoff/pending, as does the cut budget.
  check-mbist-corners, run on the working build of 9874e91 whose top layout
  equals the release run's, passes at the fast and the slow corner
  ([runs/rxfe_mbist_4.rst](runs/rxfe_mbist_4.rst)).

**The design as a whole is not signed off.** The top's electrical check
fails on 180 ports without a port buffer and on slew and load faults of
partition outputs into the result queues, and the top's clock rule, its
shift-mode port register skew and the cut budget stay open in
[signoff/pending](signoff/pending) with their figures. The release bars (`signoff run --release`) were not run, since
not every level gives SIGNOFF PASS. Every figure below comes from the
release run unless its row names another run (its partition part is
recorded as rxchan_signoff_12); [runs/README.rst](runs/README.rst) gives
each run with its commit.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, rxchan | 7.35 ns, setup and hold met at sign-off | setup +0.350 ns, hold +0.027 ns (its ADC input against its 0.15 ns margin) | rxfe_release_4 |
| Core clock, rxfe | 7.35 ns, setup and hold met at sign-off | setup +0.054 ns, hold +0.056 ns, recovery and removal met, in func, mbist and shift | rxfe_release_4 |
| Paths across the partition boundary, flat | met | setup +0.055 ns (+0.096 ns across the boundary), hold +0.019 ns at the fast corner (+0.066 ns across the boundary) | rxfe_release_4, `make check-flat-timing` |
| Routing of the top | no overflow, no violation | no routing, DRC or LVS fault at sign-off; the router reports 72 violations, all TopMetal1 faults on the partitions' supply pins alone, and the global route after the clock tree 657 tracks over, counting the blocked Metal5 strips as full | rxfe_release_4, rxfe_route_7 |
| Frame latency | at most 9 cycles | 6 cycles (9 with a contending map) | rxfe_release_4 (bench) |
| Drain of a frame | at most 4,096 cycles | 4,096 cycles | rxfe_release_4 (bench) |
| Frames checked | at least 3 | 4 | rxfe_release_4 (bench) |
| Partition cells | about 16,000 (filter of 12 taps) | 16,214 | rxfe_release_4 |
| Top cells | about 13,000 | 18,836 (17,231 without buffers and ties) | rxfe_release_4 |
| Partition utilization | 58% | 58.0% at floorplan, 63.4% routed | rxfe_release_4 |
| Top utilization | 53% | 53.0% at floorplan, 63.1% routed | rxfe_release_4 |
| Outline | 2:1 die, channels at most 30 um | 3,106.56 x 1,551.06 um (2.003:1); the partitions of a pair abut | rxfe_release_4 |
| Die area (goal) | rxfe at most 4,901,000 um2, rxchan at most 594,700 um2 | rxfe 4,818,461 um2, rxchan 587,935 um2 | rxfe_release_4 |
| Static IR drop at peak, per level | 0.8% | rxchan 0.069%, rxfe 0.691% (VSS; VDD 0.638%) | rxfe_release_4 |
| IR at 1.25 x peak, both levels | 2% | VSS 11.4 mV, 47.5% of the limit (VDD 10.4 mV) | rxfe_release_4, `make check-ir` |
| Supply EM at 1.25 x peak | 80% of half the LEF DC limit | rxchan 48.7% (Metal1 rails); rxfe Metal1 cell pin segments 91.9% (a clock buffer's pin in band A, held to its cells' own current), TopMetal2 65.0%, Metal4 via pads over the turned banks 61.1%, Metal1 rails 60.5% | rxfe_release_4, `make check-em` |
| Clock nets above the leaves | twice minimum width | rxchan: all 134 nets on the double rule; rxfe: 694 of 700, while 6 carry 7.47 to 14.53 um of default-width wire (open) | rxfe_release_4, `make check-clock-width` |
| Port register skew | within 2% of the period or 300 ps of the mean | func and mbist: every port register within its bound, clk port registers within 0.257 ns of the mean at the slow corner, 0.205 ns at the typical and 0.180 ns at the fast one; shift at the slow corner: 41 of bank 15's collar registers over the 0.800 ns bound, worst 0.890 ns (open) | rxfe_release_4, `make check-skew` |
| Memory BIST on the final netlist | every bank passes, every bank fails with INVERT | zero delay: passes, and the BIST waits for the frame in progress. With the routed delays of both levels from SDF: passes at the fast and the slow corner, with one timing check violation, at a synchronizer first stage | rxfe_release_4, rxfe_mbist_4 |
| Scan | chains of one domain, at most 1,000 flops | 24 chains: 16 in the partitions (819 to 828 flops), 6 clk chains of the top (956 or 957), one of dl_clk (223) and one of tck (93); only the tdo flop is off the chains | rxfe_release_4, `make check-scan-top` |
| Power at the workload | - | 189.2 mW (the partitions and banks 163.5 mW) | rxfe_release_4 |
| Mutants caught | 85% of all, 70% in control | rxfe 29 of 30, 19 of 20; rxchan 30 of 30, 20 of 20 | rxfe_release_4 |
| Coverage | 90% of lines and branches | rxfe 98.7% lines, 95.4% branches; rxchan 97.2%, 95.8% | rxfe_release_4 |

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
marked S on the banks' typical view alone. The full table of the release
run is in
[runs/rxfe_power_4.rst](runs/rxfe_power_4.rst).

Static drop per rail (A: partition abstract, S: typical bank view):

| Rail | rxfe at peak | rxchan at peak | Both at 1.25 x peak | Limit at 1.25 x peak |
|---|---|---|---|---|
| VDD | 7.66 mV, 0.64% (A S) | 0.70 mV, 0.06% | 10.45 mV, 43.5% | 24.0 mV |
| VSS | 8.29 mV, 0.69% (A S) | 0.83 mV, 0.07% | 11.39 mV, 47.5% | 24.0 mV |

Worst supply wire or via of each layer at 1.25 x peak current, in % of 80%
of half the LEF DC limit. A cell pin segment carries at most its cells'
own current, which the drop solver exceeds where it puts several cells'
current on one node of a pin shape ([runs/rxfe_em_1.rst](runs/rxfe_em_1.rst)),
and a segment inside a via's own pad is measured across the pad:

| Layer | rxfe VDD | rxfe VSS | rxchan VDD | rxchan VSS |
|---|---|---|---|---|
| Metal1 rails | 59.2 | 60.5 | 48.1 | 48.7 |
| Metal1 cell pin segments | 91.9 | 42.6 | 29.4 | 22.1 |
| Via1 to Via3 | 33.1 | 34.3 | 5.6 | 5.5 |
| Metal4, bank pins | 36.2 (S) | 42.8 (S) | - | - |
| Metal4, via pads over turned banks | 23.5 (S) | 61.1 (S) | - | - |
| Via4 | 33.1 | 43.2 (S) | 5.6 | 5.5 |
| Metal5 | 53.0 (S) | 54.0 (S) | no current | no current |
| Metal5, via pads over turned banks | 4.4 (S) | 11.2 (S) | - | - |
| TopVia1 | 32.1 (S) | 47.8 (S) | 4.0 | 3.9 |
| TopMetal1 | 18.0 (A) | 29.6 (A) | no current | no current |
| TopVia2 | 28.1 (A) | 32.5 (A) | - | - |
| TopMetal2 | 39.3 (A) | 65.0 (A) | - | - |

Current of each tap at peak (A S), west to east; the six taps of each
rail carry its 157.7 mA within 0.01%:

| Rail | Taps at x (um) | South edge (mA) | North edge (mA) |
|---|---|---|---|
| VDD | 542.76, 1,578.28, 2,613.80 | 33.0, 37.8, 34.4 | 17.7, 18.7, 16.0 |
| VSS | 492.76, 1,528.28, 2,563.80 | 20.6, 33.3, 25.5 | 19.1, 37.2, 22.2 |

## Closed and open

Closed:

- `rxchan` is signed off on its RTL after freeze, in every mode and corner
  (SIGNOFF PASS in the release run), with its EM and its share of IR.
- Function: the bench of both levels with its figures, coverage, mutants,
  the reset and scan shift checks on the final netlists, the memory BIST
  on the final netlists at zero delay and with the routed delays of both
  levels at the slow and the fast corner, and the equivalence of each
  level's netlists to its RTL.
- Hand-off: `make all` collects each level's GDS, LEF abstract, Liberty at
  three corners, scan-inserted netlist, SPEF at three corners (scaled by
  corner as sign-off scales them) and a stand-alone SDC for every mode
  under `build/handoff/`, and `make check-handoff` reads each set alone in
  the timing tool. The chip's integrator finds pins, clocks, resets,
  timing model, supply taps, scan, MBIST and the bus in the
  [rxfe Integration Notes](doc/integration.rst).
- Static IR drop of each level and of both together, and supply EM of
  both levels at 1.25 times peak, with the turned banks' grid.
- Routing of the top: sign-off finds no routing fault, no DRC fault and no
  LVS short, and the antenna rules pass. Metal5 is blocked over the
  partitions' north strips below their pin row and over the upright banks'
  pin edges, where the pads of via stacks cut the tracks and the router
  had left its shorts, and the ECO stage runs in two passes, each
  repairing on its own extraction ([runs/rxfe_route_7.rst](runs/rxfe_route_7.rst)).
- Timing of the top: setup +0.054 ns and hold +0.056 ns at sign-off, with
  recovery and removal met, in func, mbist and shift at every corner, and
  flat timing across the partition boundary (`make check-flat-timing`).

Open (each in [signoff/pending](signoff/pending) with its figure):

- Port buffers of the top: sign-off's electrical check fails on 180 ports,
  the 52 ADC inputs and the 128 bus outputs, that meet a partition pin with
  no buffer between (rxfe Design Review, row B6). A row under the
  partitions for their buffers was tried: 4.78 um put the partitions off
  the row grid, and at 7.56 um the row found no supply strap to join its
  VDD rail, since the top's straps stop at the partitions
  ([runs/rxfe_route_6.rst](runs/rxfe_route_6.rst)).
- Slew and load of the top: the same check finds 14 slew and 13 load
  faults at the slow corner on `u_chan2`'s result outputs into the result
  queue (worst 448.5 fF against 300 fF), which the blocked strips
  lengthened. Slew and load repair in the ECO stage left 142 routing
  violations on signal nets, so it was not kept.
- Clock net width of the top: 6 of the 700 clock nets above the leaves
  carry 7.47 to 14.53 um of default-width wire (`make check-clock-width`).
  Routed again alone in the ECO stage's last pass, they all kept the rule,
  but hold then failed by 0.068 ns; in the first pass instead, all but one
  kept it. Neither was taken into the main line
  ([runs/rxfe_route_7.rst](runs/rxfe_route_7.rst), section 5).
- Port register skew of the top in shift mode at the slow corner: 41 of
  bank 15's collar registers stand up to 0.890 ns from the mean against
  0.800 ns (`make check-skew`). Func and mbist are within their bound.
- The cut budget of the turned arrangement finds 29 of 44 cuts over 70%
  of their tracks, the collar channels at up to 184% (rxfe Floorplan,
  section 4.3).

The design is not signed off.

## RTL freeze

RTL freeze was declared at commit 9907b41. One RTL change was made after
it, at commit d14c0a8, for the reason in the top's routing record
(runs/rxfe_route_4.rst, section 2.1): the pass-through bus is carried
through the partitions, 32 bits in each, with its second stage inside the
partition and its first stage in the top behind a reset synchronizer of
its own. The change was reviewed against the requirements and the
specification before its RTL was written (rxfe Design Review, rows B1 to
B6); bench, mutants, coverage and the equivalence proofs ran again on it,
and `rxchan` was signed off again on the new RTL.

## Weaknesses and misses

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
- `check-mbist-corners` passes on the layouts of releases 1.2 and 1.3, but on those
  of the release runs rxfe_release_1 and rxfe_release_2 bank 8's core clock
  took two rising edges at the slow corner in the cycle where `A_BIST_EN`
  falls after each run. In the
  kit's model the core clock is a multiplexer of the two clock pins'
  delayed copies, selected by `A_BIST_EN`, which neither the model nor the
  Liberty checks against the clocks, and the negative timing checks shift
  the two copies apart, so other delays can bring it back. No memory
  enable is active then, and every result was right (runs/rxfe_mbist_1.rst
  to runs/rxfe_mbist_4.rst). The cure would be an RTL change after freeze
  and was not made.
- The EM check holds a segment on cell pin shapes to the cells' own
  power in sign-off's power table, so a fault in that table would hide
  there. It does not model where the drop solver puts each cell's current.
- Placement and global routing estimate wires with the platform's via
  resistance, a tenth of the technology LEF's, because with the LEF's the
  top's overflow after the clock tree rose from 188 to 412 to 746 tracks.
  Their setup reads up to 1 ns better than the route's extraction; the
  ECO stage's repair on that extraction takes it back. The flow's final
  setup (+0.029 ns) lies 0.025 ns under sign-off's (+0.054 ns), and its
  hold (+0.099 ns) 0.043 ns over sign-off's (+0.056 ns).
- The top's routing is thin in margin: 7% of the die asks more than
  detailed routing can fill, and the global router counts the blocked
  Metal5 strips as overflow (657 tracks). The ECO stage's result moved
  from layout to layout among the variants tried
  ([runs/rxfe_route_7.rst](runs/rxfe_route_7.rst)), so a small change of
  netlist or placement can bring routing faults or a setup miss back.
- The worst supply EM figure of the top, 91.9% on a clock buffer's Metal1
  pin segment in band A, came with this layout; release 1.2 had 62.7%.
- The cut budget's model and the global router disagree at the head of
  the gap (the model 129% and 154%, the router nearly free) and in band C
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
