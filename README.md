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

The layout picture is added once the top is placed within its timing target.

## Status

This is the trial netlist. The RTL of both levels, the testbench, the
reference model, the constraints of every mode and the flow through placement
exist; nothing is routed and nothing is signed off. The figures below come
from commit `HEAD` of this file's commit and from the runs named in
[runs/README.rst](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.35 ns, WNS >= 0 at sign-off | rxchan placed: +0.80 ns; rxfe placed: -6.97 ns (open) | rxchan_place_3, rxfe_place_1 |
| Frame latency | at most 9 cycles | 8 cycles | testbench workload |
| Drain of a frame | at most 4,096 cycles | 4,096 cycles | testbench workload |
| Frames checked | at least 3 | 4 | testbench workload |
| Partition cells | about 16,000 (12 taps) | 16,204 | rxchan_synth_1 |
| Top cells | about 13,000 | 17,834 | rxfe_floorplan_1 |
| Partition utilization | 58% | 58.0% at floorplan | rxchan_place_3 |
| Top utilization | 53% | 53.0% at floorplan | rxfe_floorplan_1 |

## Building

Tools needed: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS counts as signed off), the synthesis, place-and-route,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Verilator and Python 3 with pytest and numpy.

The test command is `make test`: the reference model's tests, the partition
flow through global placement with its equivalence proof and floorplan check,
the early constraint checks of both levels, and the lock, design, bench and
mutant checks of both levels. `.ci/run` installs what it needs and runs it.

`make all` builds every level as far as the flow goes; `make fresh` rebuilds
from the committed files alone. Documents are in [doc/](doc/).
