# =============================================================================
# common.sdc : rxchan clock margins, port budgets and reset bound
# =============================================================================

# -----------------------------------------------------------------------------
# Clock clk
# -----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Port electrical environment
# -----------------------------------------------------------------------------

set data_inputs  [get_ports {adc_* cfg_* txp_in* scan_in*}]
set data_outputs [get_ports {res_* sts_* scan_out*}]
set bus_outputs  [get_ports txp_out*]

# Timing views for the top leave the driver out, because the top's own cells
# drive these pins and the view would otherwise count the buffer twice.
if {![info exists timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# -----------------------------------------------------------------------------
# Level-to-level ports
# -----------------------------------------------------------------------------

# Each partition port is one wire between a register of the top and a register
# here. The outside gets 40% of the period each way, which holds a top register
# and up to 1 mm of channel wire, and the inside keeps 60% for the wire from
# the pin to its port register.
set port_budget [expr {0.40 * $clock_period}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $port_budget $data_inputs
set_input_delay  {*}$outside -min 0.0          $data_inputs
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0.0          $data_outputs

# The ADC inputs come straight from the top's ports, where no row lies under
# the partition for a hold buffer, and the top times them from its own port
# registers with no clock path in common with this block. They keep 0.15 ns
# of hold margin here, so that the top may clock the partition as late as
# its own registers.
set_input_delay {*}$outside -min -0.15 [get_ports adc_*]

# -----------------------------------------------------------------------------
# Pass-through bus
# -----------------------------------------------------------------------------

# txp_out drives the top's own output port through a few microns of wire, so
# it takes that port's budget instead of the level-to-level share. The top
# clocks its port registers a partition's insertion delay later than this
# block's clock pin, and a bus word that left as early as the budget of 0 ns
# allows missed hold at the top's port by up to 0.44 ns (fast corner), with
# no row at the top to hold a delay cell. The word is therefore held here
# until 0.6 ns after this block's mean clock arrival.
set_output_delay {*}$outside -max 3.7  $bus_outputs
set_output_delay {*}$outside -min -0.6 $bus_outputs

# -----------------------------------------------------------------------------
# Reset rst_n
# -----------------------------------------------------------------------------

# rst_n is asynchronous and released through the partition's own synchronizer.
# The input delay only places it in the clk domain.
set_input_delay {*}$outside 0.0 [get_ports rst_n]

# Its wire is bounded to one period instead of being cut, so that a long reset
# route still shows.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports rst_n]
