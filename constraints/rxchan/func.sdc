# =============================================================================
# func.sdc : rxchan functional mode at 136 MHz
# =============================================================================

set clock_period 7.35

create_clock -name clk -period $clock_period [get_ports clk]

# Normal operation holds both test controls low, which selects the reset
# synchronizer and the functional data pin of every scan flop.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/rxchan/common.sdc
