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

![rxfe placed, partitions as hard blocks, banks hatched](doc/images/rxfe_placed.png)

## Status

The channel partition `rxchan` is signed off: its whole sign-off run gives
SIGNOFF PASS (run rxchan_signoff_4, on a clean export of commit 043216f) in the modes func and
shift at the slow, typical and fast corners. The top `rxfe` is placed at
7.35 ns and has a clock tree (setup +0.383 ns, hold +0.008 ns), but its
routing does not close: global routing overflows and the detailed router
did not converge, so the top has no GDS and no sign-off run, and the design
as a whole is not signed off.
The figures below come from the runs named in
[runs/README.rst](runs/README.rst), each with its commit, and from the
testbench at commit 44f5fbc.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, rxchan | 7.35 ns, setup and hold met at sign-off | setup +0.919 ns, hold +0.051 ns (fast) | rxchan_signoff_4 |
| Core clock, slow corner, rxfe | 7.35 ns; WNS at least -0.37 ns at placement | +1.035 ns placed, not yet routed | rxfe_place_5 (01aca72) |
| Global routing of the top | no overflow | 17,299 tracks over after the clock tree; detailed route stopped at 513,147 violations (open) | rxfe_route_1 |
| Frame latency | at most 9 cycles | 6 cycles (9 with a contending map) | testbench workload, maps |
| Drain of a frame | at most 4,096 cycles | 4,096 cycles | testbench workload |
| Frames checked | at least 3 | 4 | testbench workload |
| Partition cells | about 16,000 (filter of 12 taps) | 16,204 | rxchan_synth_1 |
| Top cells | about 13,000 | 18,927 | synthesis at 28d58de |
| Partition utilization | 58% | 58.0% at floorplan, 63.1% routed | rxchan_signoff_4 |
| Top utilization | 53% | 53.0% at floorplan, 57.6% placed | rxfe_place_5 |
| Outline | 2:1 die, channels at most 30 um | 2:1 within 0.2%, channels 26 um | rxfe_place_5 |
| Static IR drop at peak, per level | 0.8% | rxchan 0.065% (worst rail, 39.6 mW); top not run | rxchan_signoff_4 |
| IR at 1.25 x peak, both levels | 2% | top not run (open) | `make check-ir` |
| Supply EM at 1.25 x peak | 80% of half the LEF DC limit | rxchan worst 68.2% of that (Metal1 in cells); top not run | `make check-em` |
| Clock nets above the leaves | twice minimum width | rxchan: all 179 on the double rule; top not routed | `make check-clock-width` |
| Mutants caught | 26 of 30, 14 of 20 in control | rxfe 29 of 30, 19 of 20; rxchan passes | landing check |
| Coverage | 90% of lines and branches | rxfe 98.7% lines, 95.4% branches | landing check |

The filter length is 12 taps, the value within 8 to 16 that brings the
partition nearest its planned size (12,136 cells at 8 taps, 19,337 at 16).
The top is 46% over its planned size because of the registered write lanes,
the collar write registers and the column read chains that timing and
routing called for (rxfe Design Review, rows P1 and G1).

Open: routing of the top, whose tightest cut (855 nets across the band
between banks 4 and 5, against 576 tracks) calls for more room around the
bank columns; then its GDS and whole sign-off in every mode, flat timing
across the levels, the combined IR drop and the memory BIST simulation on
the final netlist. Nothing is listed in
signoff/pending because no whole run of the top exists yet.

## Building

Tools needed: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS counts as signed off), the synthesis, place-and-route,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Verilator and Python 3 with pytest and numpy.

The test command is `make test`: the reference model's tests, the partition
flow through global placement with its equivalence proof and floorplan check,
the early constraint checks of both levels, and the lock, design, bench,
coverage and mutant checks of both levels. `.ci/run` installs what it needs and runs it.

The project's own checks, which sign-off does not make, run with `make
checks` or one by one, as listed below. Each takes the latest netlist or
layout under the build folder, or the file named in its variable.

| Target | Check | Input |
|---|---|---|
| `check-reset` | four-state run of the RTL of rxfe and the synthesized partition: every control output known from two cycles after reset is asserted | `RESET_NETLIST` |
| `check-scan` | a pattern shifted through every chain of the partition's placed or routed netlist | `SCAN_NETLIST` |
| `check-scan-top` | the same through every chain of the placed top, with the partition's netlist | `SCAN_TOP_NETLIST` |
| `check-mbist` | March C- through JTAG on the top's netlist: no bank fails, then every bank fails with INVERT | `MBIST_NETLIST` |
| `check-clock-width` | every clock net above the leaf buffers of the routed partition on the double-width rule | `CLOCK_DEF` |
| `check-em` | every supply segment and via of each level at 1.25 times its sign-off current, against 80% of half the technology LEF's DC limit | `BLOCK_RUN`, `TOP_RUN`, `BLOCK_DEF`, `TOP_DEF` |
| `check-ir` | static drop of the partition and the top added per rail at 1.25 times peak power, against 2% of the supply | `BLOCK_RUN`, `TOP_RUN` |
| `check-flat-timing` | setup and hold of the top read with each partition copy's netlist and parasitics, in every mode and corner (`FLAT_LEVEL=rxchan` times the partition alone) | `TOP_RUN`, `BLOCK_RUN` |
| `check-skew` | clock latency of every register per level and combined, with the port registers within 2% of the period or 300 ps of the mean | `TOP_RUN`, `BLOCK_RUN` |

`make all` builds every level as far as the flow goes; `make fresh` rebuilds
from the committed files alone. Documents are in [doc/](doc/).
