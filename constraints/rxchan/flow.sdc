# =============================================================================
# flow.sdc : rxchan layout constraints with the test controls free
# =============================================================================

set clock_period 7.35

create_clock -name clk -period $clock_period [get_ports clk]

source constraints/rxchan/common.sdc

# Layout leaves test_mode and scan_en free, so that it also times and repairs
# the scan paths and the reset bypass, which sign-off holds apart by case
# analysis in its modes. Both get the tester's budget at the core period.
set_input_delay {*}$outside -max $port_budget [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0.0          [get_ports {test_mode scan_en}]
