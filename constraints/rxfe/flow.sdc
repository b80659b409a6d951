# =============================================================================
# flow.sdc : rxfe layout constraints with the test controls free
# =============================================================================

set clk_period    7.35
set dl_clk_period 20.0
set tck_period    50.0

create_clock -name clk    -period $clk_period    [get_ports clk]
create_clock -name dl_clk -period $dl_clk_period [get_ports dl_clk]
create_clock -name tck    -period $tck_period    [get_ports tck]

source constraints/rxfe/common.sdc

# Layout leaves test_mode and scan_en free, so that it also times and repairs
# the scan paths and the reset bypasses, which sign-off holds apart by case
# analysis in its modes. Both get the tester's budget at the core period.
set test_budget [expr {0.40 * $clk_period}]
set_input_delay {*}$core -max $test_budget [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0.0          [get_ports {test_mode scan_en}]
