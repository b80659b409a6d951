# =============================================================================
# func.sdc : rxfe functional mode, three asynchronous clocks
# =============================================================================

set clk_period    7.35
set dl_clk_period 20.0
set tck_period    50.0

create_clock -name clk    -period $clk_period    [get_ports clk]
create_clock -name dl_clk -period $dl_clk_period [get_ports dl_clk]
create_clock -name tck    -period $tck_period    [get_ports tck]

# Normal operation holds both test controls low, which selects the reset
# synchronizers and the functional data pin of every scan flop.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/rxfe/common.sdc
