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

![rxfe routed: partitions on the south edge, banks in three columns, the top's Metal5 wiring in orange](doc/images/rxfe_routed.png)

## Release 1.1

Release 1.1 is commit d6a6514. Its release run, rxfe_release_2
(`make signoff` on a clean clone of commit 5950be5 with 8 layout threads and
12 sign-off threads, recorded in
[runs/rxfe_release_2.rst](runs/rxfe_release_2.rst)), builds the same
layouts as d6a6514, which changes only the EM check and the power table
after it; both were run again with them on the run's sign-off folders.
It gives:

- `rxchan`: **SIGNOFF PASS** (27 checks, and the lock in a run of its
  own) in the modes func and shift at the slow, typical and fast corners.
- `rxfe`: **SIGNOFF OPEN**. 23 checks pass, and the lock in a run of its own, among them bench, equivalence, crossings, macros, power and static IR; routing, antenna, drc, lvs, slack and electrical fail and stand open in signoff/pending.
- the project's own checks: check-reset, check-scan, check-scan-top, check-mbist, check-clock-width, check-em, check-ir, check-handoff and power-table pass; check-flat-timing and check-skew fail and stand in signoff/pending. check-mbist-corners, run apart on the release layouts, passes at the fast corner and fails at the slow one ([runs/rxfe_mbist_2.rst](runs/rxfe_mbist_2.rst)).

**The design as a whole is not signed off.** The top's routing does not
close, and the classes that follow from it stay open in
[signoff/pending](signoff/pending) with their figures. The release bars
(`signoff run --release`) were not run, since not every level gives
SIGNOFF PASS. Every figure below comes from the release run unless its
row names another run (its partition part is recorded as
rxchan_signoff_10); [runs/README.rst](runs/README.rst) gives each run
with its commit. Timing of the top is read on a layout with shorts and is
an estimate.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, rxchan | 7.35 ns, setup and hold met at sign-off | setup +0.350 ns, hold +0.027 ns (its ADC input against its 0.15 ns margin) | rxfe_release_2 |
| Core clock, rxfe | 7.35 ns, setup and hold met at sign-off | setup -1.448 ns, hold -0.189 ns, recovery -0.652 ns (estimates on the unfinished route; open) | rxfe_release_2 |
| Paths across the partition boundary, flat | met | setup -1.451 ns (-1.270 ns across the boundary), hold -0.189 ns inside the top (-0.014 ns across the boundary) (open) | rxfe_release_2, `make check-flat-timing` |
| Routing of the top | no overflow, no violation | 1,381 tracks over after the clock tree; 10,951 router violations after its last call, 12,500 at sign-off (open) | rxfe_release_2 |
| Frame latency | at most 9 cycles | 6 cycles (9 with a contending map) | rxfe_release_2 (bench) |
| Drain of a frame | at most 4,096 cycles | 4,096 cycles | rxfe_release_2 (bench) |
| Frames checked | at least 3 | 4 | rxfe_release_2 (bench) |
| Partition cells | about 16,000 (filter of 12 taps) | 16,214 | rxfe_release_2 |
| Top cells | about 13,000 | 18,836 (17,231 without buffers and ties) | rxfe_release_2 |
| Partition utilization | 58% | 58.0% at floorplan, 63.4% routed | rxfe_release_2 |
| Top utilization | 53% | 53.0% at floorplan, 63.0% routed | rxfe_release_2 |
| Outline | 2:1 die, channels at most 30 um | 3,106.56 x 1,551.06 um (2.003:1); the partitions of a pair abut | rxfe_release_2 |
| Die area (goal) | rxfe at most 4,901,000 um2, rxchan at most 594,700 um2 | rxfe 4,818,461 um2, rxchan 587,935 um2 | rxfe_release_2 |
| Static IR drop at peak, per level | 0.8% | rxchan 0.069%, rxfe 0.673% (VSS; VDD 0.531%) | rxfe_release_2 |
| IR at 1.25 x peak, both levels | 2% | VSS 11.1 mV, 46.3% of the limit (VDD 8.8 mV) | rxfe_release_2, `make check-ir` |
| Supply EM at 1.25 x peak | 80% of half the LEF DC limit | rxchan 48.7% (Metal1 rails); rxfe Metal1 rails 62.8%, cell pin segments 52.5% (each held to its cells' own current), Metal5 83.3%, TopVia1 97.1% | rxfe_release_2, `make check-em` at d6a6514 |
| Clock nets above the leaves | twice minimum width | every such net on the double rule: rxchan 134, rxfe 887 | rxfe_release_2, `make check-clock-width` |
| Port register skew | within 2% of the period or 300 ps of the mean | dl_clk and tck within; the partitions within -0.12 to +0.01 ns; 34 clk port registers of the top over at the slow corner and 22 at the typical one, worst 0.341 ns (open) | rxfe_release_2, `make check-skew` |
| Memory BIST on the final netlist | every bank passes, every bank fails with INVERT | zero delay: passes, and the BIST waits for the frame in progress. With the routed delays from SDF: the fast corner passes with no timing check violation; at the slow corner every bank passes and fails as it should, but the bench counts two core clock edges of bank 8 in the cycle where BIST releases it (open) | rxfe_release_2, rxfe_mbist_2 |
| Scan | chains of one domain, at most 1,000 flops | 24 chains: 16 in the partitions (819 to 828 flops), 6 clk chains of the top (956 or 957), one of dl_clk (223) and one of tck (93); only the tdo flop is off the chains | rxfe_release_2, `make check-scan-top` |
| Power at the workload | - | 189.5 mW (the four partitions 161.6 mW, the banks 1.9 mW) | rxfe_release_2 |
| Mutants caught | 85% of all, 70% in control | rxfe 29 of 30, 19 of 20; rxchan 30 of 30, 20 of 20 | rxfe_release_2 |
| Coverage | 90% of lines and branches | rxfe 98.7% lines, 95.4% branches; rxchan 97.2%, 95.8% | rxfe_release_2 |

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
run, made with the checks of d6a6514, is in
[runs/rxfe_power_2.rst](runs/rxfe_power_2.rst).

Static drop per rail (A: partition abstract, S: typical bank view):

| Rail | rxfe at peak | rxchan at peak | Both at 1.25 x peak | Limit at 1.25 x peak |
|---|---|---|---|---|
| VDD | 6.37 mV, 0.53% (A S) | 0.70 mV, 0.06% | 8.84 mV, 36.8% | 24.0 mV |
| VSS | 8.07 mV, 0.67% (A S) | 0.83 mV, 0.07% | 11.12 mV, 46.3% | 24.0 mV |

Worst supply wire or via of each layer at 1.25 x peak current, in % of 80%
of half the LEF DC limit. A cell pin segment carries at most its cells'
own current, which the drop solver exceeds where it puts several cells'
current on one node of a pin shape ([runs/rxfe_em_1.rst](runs/rxfe_em_1.rst)):

| Layer | rxfe VDD | rxfe VSS | rxchan VDD | rxchan VSS |
|---|---|---|---|---|
| Metal1 rails | 59.1 | 62.8 | 48.1 | 48.7 |
| Metal1 cell pin segments | 52.5 | 49.5 | 29.4 | 22.1 |
| Via1 to Via3 | 33.4 | 32.3 | 5.6 | 5.5 |
| Metal4, bank pins | 39.8 (S) | 69.3 (S) | - | - |
| Via4 | 33.4 | 32.3 | 5.6 | 5.5 |
| Metal5 | 55.2 (S) | 83.3 (S) | no current | no current |
| TopVia1 | 19.3 (S) | 97.1 (S) | 4.0 | 3.9 |
| TopMetal1 | 16.8 (A) | 29.8 (A) | no current | no current |
| TopVia2 | 28.5 (A) | 41.9 (A) | - | - |
| TopMetal2 | 41.1 (A) | 77.9 (A) | - | - |

Current of each tap at peak (A S), west to east; the six taps of each
rail carry its 157.9 mA within 0.01%:

| Rail | Taps at x (um) | South edge (mA) | North edge (mA) |
|---|---|---|---|
| VDD | 542.76, 1,578.28, 2,613.80 | 33.4, 39.7, 34.8 | 17.1, 17.6, 15.3 |
| VSS | 492.76, 1,528.28, 2,563.80 | 21.7, 39.9, 27.0 | 17.9, 30.9, 20.4 |

## Closed and open

Closed:

- `rxchan` is signed off on its RTL after freeze, in every mode and corner
  (SIGNOFF PASS in the release run), with its EM and its share of IR.
- Function: the bench of both levels with its figures, coverage, mutants,
  the reset and scan shift checks on the final netlists, the memory BIST
  on the final netlists at zero delay and with the fast corner's routed
  delays, and the equivalence of each level's netlists to its RTL.
- Hand-off: `make all` collects each level's GDS, LEF abstract, Liberty at
  three corners, scan-inserted netlist, SPEF at three corners and a
  stand-alone SDC for every mode under `build/handoff/`, and `make
  check-handoff` reads each set alone in the timing tool
  (worst setup -0.859 ns and hold +0.053 ns of the top on its unfinished route, +0.369 ns and +0.042 ns of the partition). The chip's integrator finds pins, clocks, resets,
  timing model, supply taps, scan, MBIST and the bus in the
  [rxfe Integration Notes](doc/integration.rst).
- Static IR drop of each level and of both together, and supply EM of
  both levels at 1.25 times peak: the EM check now measures a segment
  between two cell pin shapes at the shapes that cover it, and holds a
  segment on a cell's own pin shapes to that cell's own current, since
  the drop solver puts several cells' current on one node of a pin shape
  (83 uA on a bus register's VDD finger, where the register draws
  12.7 uA; [runs/rxfe_em_1.rst](runs/rxfe_em_1.rst)).

Open (each in [signoff/pending](signoff/pending) with its figure):

- Routing of the top. With the bus carried through the partitions, band A
  raised to 60.48 um and the taps moved to stubs, the global route still
  overflows (1,381 tracks after the clock tree) and the detailed router,
  which runs in calls of three passes, leaves 10,951 violations. Four
  changes were made or tried, each from a cause that the records show:
  the bus carried through the partitions emptied the streets of it but
  left 3,152 to 4,334 tracks of overflow at three placer seeds; the
  height traded from the partitions to band A brought it to 1,136 to
  2,339; denser lower bands that widened the centre band's mouths gave
  1,168 to 1,695 and were not kept; and six banks turned in three facing
  pairs in the gap between the pairs, tried to global route on the branch
  `turned-banks`, gave 741 to 1,135 but still leave 7% of the die asking
  more than detailed routing can fill, at the hub's openings beside
  bank 7 and in band C; with the hub opened to band C (branch
  `turned-open-hub`) it gave 596 to 1,059. Band C's east end was full
  because of the drain's read OR, 192 unfenced cells that the placer put
  into band C: fenced beside the drain (branch `turned-band-c`) the
  overflow falls to 104 to 189 tracks with no gcell edge short of free
  tracks, and its detailed route ends its six calls with 187 violations
  (115 on Metal5 and the 72 TopMetal1 shorts at the partitions' pins that
  the three columns' route reports too), against 10,951; sign-off of that
  trial layout finds 129 Metal5 shorts, 2 DRC faults, 10 LVS shorts,
  setup -0.928 ns and hold -0.025 ns. The same fence
  in the three columns raises their overflow to 1,523 to 2,365
  ([runs/rxfe_route_5.rst](runs/rxfe_route_5.rst)).
  A 32-bit read return was reviewed and not made (rxfe Design Review,
  rows C1 to C3). The floorplan's cut budget finds 22 of 28 cuts over
  70% of their tracks, the centre band's mouths at 179% and 188%
  (runs/rxfe_route_4.rst). The turned banks with the open hub and the
  fenced read OR are the arrangement to build next; they need the cut
  budget given their cuts and a drop and EM analysis of the turned banks'
  grid before they can replace the three columns.
- Following from the unfinished route: DRC (2,688 faults, spacing and width faults on Metal2 to Metal5 and one Via2 fault), LVS (222 shorts),
  antenna (83 nets), slack (setup -1.448 ns, hold -0.189 ns, recovery -0.652 ns), electrical (14 slew and 22 load faults at the slow corner, besides the port buffers below) and flat timing (setup -1.451 ns, hold -0.189 ns).
  The worst hold path's capture clock runs 0.43 ns late through two
  detoured buffers; the global router took the non-default rule off 266
  clock nets to ease congestion.
- Port buffers of the top: sign-off's electrical check fails on 180 ports,
  the 52 ADC inputs and the 128 bus outputs, that meet a partition pin with
  no buffer between. No row lies under the partitions, and the buffers
  stood in the street feet up to 700 um from their pins, so these nets
  are kept without one (rxfe Design Review, row B6). This item does not
  follow from the route; a row under the partitions for the port buffers
  would mend it and has not been tried.
- Port register skew of the top. Each partition's clk pin now gets two
  buffers after the clock tree, so that its registers meet the mean of the
  top's registers, which took the partitions' port registers from 0.04 to
  0.19 ns below the combined mean to within -0.12 and +0.01 ns, and rxchan
  keeps 0.15 ns of hold margin on its ADC inputs for it. 34 clk port
  registers of the top stay over 300 ps at the slow corner (57 before),
  the core reset synchronizer at 0.341 ns and 32 of the bus's first stage,
  because from the clock tree to sign-off the top's clock wires grow later
  on the unfinished route. A second balance in the global route stage put
  the partitions 0.13 to 0.26 ns behind the top, since the global router's
  estimate of the top's clock wires runs 0.6 ns late, and was not kept
  ([runs/rxfe_skew_1.rst](runs/rxfe_skew_1.rst)).
- Memory BIST with the slow corner's routed delays (see the weaknesses
  below and [runs/rxfe_mbist_2.rst](runs/rxfe_mbist_2.rst)).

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
- `check-mbist-corners` fails at the slow corner: bank 8's core clock takes
  two rising edges in the cycle where `A_BIST_EN` falls after each run. In
  the kit's model the core clock is a multiplexer of the two clock pins'
  delayed copies, selected by `A_BIST_EN`, which neither the model nor the
  Liberty checks against the clocks; the negative timing checks shift the
  two copies apart, though both pins hang on one buffer. No memory enable
  is active then and every result is right (runs/rxfe_mbist_1.rst,
  runs/rxfe_mbist_2.rst). The fix would be an RTL change after freeze and
  was not made.
- The EM check holds a segment on cell pin shapes to the cells' own
  power in sign-off's power table, so a fault in that table would hide
  there. It does not model where the drop solver puts each cell's current.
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
| `check-em` | every supply segment and via of each level at 1.25 times its sign-off current, against 80% of half the technology LEF's DC limit; a segment on cell pin shapes carries at most its cells' own current from sign-off's power table | `BLOCK_RUN`, `TOP_RUN`, `BLOCK_DEF`, `TOP_DEF` |
| `check-ir` | static drop of the partition and the top added per rail at 1.25 times peak power, against 2% of the supply | `BLOCK_RUN`, `TOP_RUN` |
| `check-flat-timing` | setup and hold of the top read with each partition copy's netlist and parasitics, in every mode and corner (`FLAT_LEVEL=rxchan` times the partition alone) | `TOP_RUN`, `BLOCK_RUN` |
| `check-skew` | clock latency of every register per level and combined, with the port registers within 2% of the period or 300 ps of the mean | `TOP_RUN`, `BLOCK_RUN` |
| `check-handoff` | each level's hand-off set read alone in OpenSTA for every mode and corner: no missing view, warning, unannotated driver or `check_setup` finding, with the worst setup and hold slack | `BUILD` |
| `power-table` | the power integrity table above, which fails where a figure misses its limit or the taps do not carry the rail's current | `TOP_RUN`, `BLOCK_RUN` |

Documents are in [doc/](doc/): the rxfe Design Specification, the rxfe
Interface Specification, the rxfe Floorplan, the rxfe Design Review and
the rxfe Integration Notes.
