# =============================================================================
# flow.sdc : rxchan layout constraints, test_mode held low
# =============================================================================

set clock_period 7.35

create_clock -name clk -period $clock_period [get_ports clk]

# test_mode is held low, as in func. Left free, its port budget ran through
# the reset synchronizer bypass into the whole reset tree and set the worst
# paths of the layout, although every sign-off mode holds it constant.
set_case_analysis 0 [get_ports test_mode]

source constraints/rxchan/common.sdc

# scan_en stays free, so that shift paths are timed and repaired too
set_input_delay {*}$outside -max $port_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0.0          [get_ports scan_en]
