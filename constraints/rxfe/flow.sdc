# =============================================================================
# flow.sdc : rxfe layout constraints, test_mode held low
# =============================================================================

set clk_period    7.35
set dl_clk_period 20.0
set tck_period    50.0

create_clock -name clk    -period $clk_period    [get_ports clk]
create_clock -name dl_clk -period $dl_clk_period [get_ports dl_clk]
create_clock -name tck    -period $tck_period    [get_ports tck]

# test_mode is held low, as in func. Left free, its port budget ran through
# the reset synchronizer bypass into the whole reset tree and set the worst
# paths of the layout, although every sign-off mode holds it constant.
set_case_analysis 0 [get_ports test_mode]

source constraints/rxfe/common.sdc

# scan_en stays free, so that shift paths are timed and repaired too
set test_budget [expr {0.40 * $clk_period}]
set_input_delay {*}$core -max $test_budget [get_ports scan_en]
set_input_delay {*}$core -min 0.0          [get_ports scan_en]

# scan_en changes only while every clock runs at the 40 ns shift period, so
# its paths get five core cycles, and hold stays at the launch edge. Timed at
# one core cycle, its tree across the die was the worst path of the layout.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold  4 -from [get_ports scan_en]

# scan_en into the downlink and JTAG registers is also a crossing from clk,
# whose bound of one core period would override the multicycle above. It gets
# the same five core cycles, for the same reason.
set_max_delay [expr {5 * $clk_period}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {dl_clk tck}]
