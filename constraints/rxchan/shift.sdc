# =============================================================================
# shift.sdc : rxchan scan shift at 25 MHz
# =============================================================================

set clock_period 40.0

create_clock -name clk -period $clock_period [get_ports clk]

# Scan shift holds both test controls high: resets come from the port and
# every scan flop loads from its chain neighbour.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/rxchan/common.sdc
