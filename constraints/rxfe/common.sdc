# =============================================================================
# common.sdc : rxfe clock margins, port budgets, crossings and resets
# =============================================================================

# -----------------------------------------------------------------------------
# Clock margins
# -----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Port electrical environment
# -----------------------------------------------------------------------------

# Timing views leave the driver out, because the level above adds its own and
# the view would otherwise count the buffer twice.
if {![info exists timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clock clk: ADC, pass-through bus and output stream
# -----------------------------------------------------------------------------

set core [at_mean_arrival clk]

set adc_inputs [get_ports {adc*_data* adc*_sync}]
set_input_delay {*}$core -max 2.6 $adc_inputs
set_input_delay {*}$core -min 0.0 $adc_inputs

set_input_delay  {*}$core -max 3.7 [get_ports txp_in*]
set_input_delay  {*}$core -min 0.0 [get_ports txp_in*]
set_output_delay {*}$core -max 3.7 [get_ports txp_out*]
set_output_delay {*}$core -min 0.0 [get_ports txp_out*]

set stream_outputs [get_ports {out_data* out_valid out_last}]
set_output_delay {*}$core -max 3.3 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs
set_input_delay  {*}$core -max 3.3 [get_ports out_ready]
set_input_delay  {*}$core -min 0.0 [get_ports out_ready]

# -----------------------------------------------------------------------------
# Clock dl_clk: downlink byte stream
# -----------------------------------------------------------------------------

set downlink [at_mean_arrival dl_clk]

set_input_delay  {*}$downlink -max 8.0 [get_ports {dl_data* dl_valid}]
set_input_delay  {*}$downlink -min 0.0 [get_ports {dl_data* dl_valid}]
set_output_delay {*}$downlink -max 8.0 [get_ports dl_ready]
set_output_delay {*}$downlink -min 0.0 [get_ports dl_ready]

# -----------------------------------------------------------------------------
# Clock tck: JTAG
# -----------------------------------------------------------------------------

set jtag [at_mean_arrival tck]

# The 20 ns budgets belong to the 50 ns TAP clock. A mode that runs tck
# faster sets its own.
if {![info exists jtag_input_budget]} {
    set jtag_input_budget 20.0
}
if {![info exists tdo_budget]} {
    set tdo_budget 20.0
}

set_input_delay  {*}$jtag -max $jtag_input_budget [get_ports {tms tdi}]
set_input_delay  {*}$jtag -min 0.0                [get_ports {tms tdi}]

# tdo is launched on the falling edge of tck and taken by the tester on the
# next rising edge, so the budget counts against the rising edge.
set_output_delay {*}$jtag -max $tdo_budget [get_ports tdo]
set_output_delay {*}$jtag -min 0.0         [get_ports tdo]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Bits 0 to 21 are clk chains, bit 22 the dl_clk chain and bit 23 the tck
# chain. The tester's side gets 40% of the period each way.
proc scan_budget {reference period bits} {
    set budget  [expr {0.40 * $period}]
    set inputs  [get_ports [lmap bit $bits {string cat "scan_in\[$bit\]"}]]
    set outputs [get_ports [lmap bit $bits {string cat "scan_out\[$bit\]"}]]
    set_input_delay  {*}$reference -max $budget $inputs
    set_input_delay  {*}$reference -min 0.0     $inputs
    set_output_delay {*}$reference -max $budget $outputs
    set_output_delay {*}$reference -min 0.0     $outputs
}

set core_bits {}
for {set bit 0} {$bit < 22} {incr bit} {
    lappend core_bits $bit
}
scan_budget $core     $clk_period    $core_bits
scan_budget $downlink $dl_clk_period {22}
scan_budget $jtag     $tck_period    {23}

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

# The three clocks are asynchronous. Every crossing passes a two-stage
# synchronizer, a Gray pointer or a word held behind a synchronized handshake.
# Setup is bounded to the faster clock's period, which keeps the skew between
# bits of a pointer under one capture cycle, and hold is not checked.
set core_downlink [expr {min($clk_period, $dl_clk_period)}]
set core_jtag     [expr {min($clk_period, $tck_period)}]

# downlink FIFO write pointer and flush request into the core
set_max_delay $core_downlink -ignore_clock_latency -from [get_clocks dl_clk] -to [get_clocks clk]
# no hold check on an asynchronous crossing
set_false_path -hold -from [get_clocks dl_clk] -to [get_clocks clk]

# FIFO read pointer and flush acknowledge back to the downlink
set_max_delay $core_downlink -ignore_clock_latency -from [get_clocks clk] -to [get_clocks dl_clk]
# no hold check on an asynchronous crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks dl_clk]

# MBIST request and status capture request from JTAG into the core
set_max_delay $core_jtag -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# no hold check on an asynchronous crossing
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# MBIST result and status copy from the core to JTAG
set_max_delay $core_jtag -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# no hold check on an asynchronous crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# The three resets are asserted asynchronously and released through a
# synchronizer in their own domain. Each wire is bounded to its domain's period
# instead of being cut, so that a long reset route still shows. The input
# delays only place each reset in its domain.
set_input_delay {*}$core     0.0 [get_ports rst_n]
set_input_delay {*}$downlink 0.0 [get_ports dl_rst_n]
set_input_delay {*}$jtag     0.0 [get_ports trst_n]

# core reset, bounded to one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports rst_n]

# downlink reset, bounded to one dl_clk period
set_max_delay $dl_clk_period -ignore_clock_latency -from [get_ports dl_rst_n]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports dl_rst_n]

# JTAG reset, bounded to one tck period
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports trst_n]
