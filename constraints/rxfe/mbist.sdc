# =============================================================================
# mbist.sdc : rxfe memory BIST at 136 MHz
# =============================================================================

set clk_period    7.35
set dl_clk_period 20.0
set tck_period    50.0

create_clock -name clk    -period $clk_period    [get_ports clk]
create_clock -name dl_clk -period $dl_clk_period [get_ports dl_clk]
create_clock -name tck    -period $tck_period    [get_ports tck]

# March C- runs with the test controls low, as in normal operation. The BIST
# ports of the banks are selected by logic, not by a port, so this mode times
# the same paths as func with the bank pins of both ports live.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/rxfe/common.sdc
