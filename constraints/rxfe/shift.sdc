# =============================================================================
# shift.sdc : rxfe scan shift, every clock at 25 MHz
# =============================================================================

set clk_period    40.0
set dl_clk_period 40.0
set tck_period    40.0

# tck runs at the scan period here, and the TAP ports take the scan ports'
# 40% of it. tdo changes on the falling edge, so it gets 40% of the half
# period that it has.
set jtag_input_budget [expr {0.40 * $tck_period}]
set tdo_budget        [expr {0.20 * $tck_period}]

create_clock -name clk    -period $clk_period    [get_ports clk]
create_clock -name dl_clk -period $dl_clk_period [get_ports dl_clk]
create_clock -name tck    -period $tck_period    [get_ports tck]

# Scan shift holds both test controls high: resets come from the ports and
# every scan flop loads from its chain neighbour.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/rxfe/common.sdc
