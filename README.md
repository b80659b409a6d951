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

This is the trial netlist. The RTL of both levels, the testbench, the
reference model, the constraints of every mode and the flow through placement
exist, and both levels are placed at 7.35 ns. Nothing is routed and nothing is
signed off. The figures below come from the runs named in
[runs/README.rst](runs/README.rst), each with its commit, and from the
testbench at commit 3d54002 and later.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, placed | 7.35 ns, WNS at least -0.37 ns at placement | rxchan +0.869 ns, rxfe +0.521 ns | rxchan_place_4, rxfe_place_3 (51af1dc) |
| Core clock at sign-off | WNS >= 0, setup and hold, every mode, slow and fast | not run | - |
| Global routing of the top | no overflow | 63,918 tracks over (open) | rxfe_place_3 (51af1dc) |
| Frame latency | at most 9 cycles | 8 cycles | testbench workload |
| Drain of a frame | at most 4,096 cycles | 4,096 cycles | testbench workload |
| Frames checked | at least 3 | 4 | testbench workload |
| Partition cells | about 16,000 (filter of 12 taps) | 16,204 | rxchan_synth_1 |
| Top cells | about 13,000 | 18,013 | synthesis at ab3f3e6 |
| Partition utilization | 58% | 58.0% at floorplan, 60.6% placed | rxchan_place_4 |
| Top utilization | 53% | 53.0% at floorplan, 60.3% placed | rxfe_place_3 |
| Outline | 2:1 | 3,084.96 x 1,543.50 um die | rxfe_place_3 |
| Channels between partitions | at most 30 um | 26 um | rxfe_floorplan_1 |
| Mutants caught | 26 of 30, 14 of 20 in control | rxfe 24 of 30 (open), 17 of 20; rxchan passes | landing check |
| Static IR drop, EM, clock width | 2% at 1.25 x peak, 80% of derated EM, 2 x width | not run | - |

Open items are listed in [signoff/pending](signoff/pending). The filter
length is 12 taps, the value within 8 to 16 that brings the partition nearest
its planned size (12,136 cells at 8 taps, 19,337 at 16).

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
