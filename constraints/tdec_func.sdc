# ------------------------------------------------------------------------------
# tdec_func.sdc    Functional mode constraints of tdec
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk -period 12.5 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold  0.05  [get_clocks clk]

create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6  [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks pclk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The flow reads this file with TDEC_SCAN_FREE set, which leaves both scan
# controls free so that shift paths are timed and repaired as well.
if {!([info exists ::env(TDEC_SCAN_FREE)] && $::env(TDEC_SCAN_FREE))} {
    # Test mode is off in functional operation.
    set_case_analysis 0 [get_ports scan_mode]
    # Scan shift is off in functional operation.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Both controls are held constant in every sign-off mode, so only the
    # shift paths that they open are timed, not the controls themselves.
    set_false_path -from [get_ports {scan_en scan_mode}]
}

source constraints/tdec_common.tcl

# ------------------------------------------------------------------------------
# Carrier input stream
# ------------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]
set_input_delay  {*}$core_clock -max 5.0 [get_ports {car_valid car_data[*]}]
set_input_delay  {*}$core_clock -min 0.0 [get_ports {car_valid car_data[*]}]
set_output_delay {*}$core_clock -max 5.0 [get_ports car_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports car_ready]

# ------------------------------------------------------------------------------
# Decoded output stream
# ------------------------------------------------------------------------------

set_input_delay  {*}$core_clock -max 5.6 [get_ports dec_ready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports dec_ready]
set_output_delay {*}$core_clock -max 5.6 [get_ports {dec_valid dec_data[*] dec_last}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {dec_valid dec_data[*] dec_last}]

# ------------------------------------------------------------------------------
# APB
# ------------------------------------------------------------------------------

set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_clock -max 11.0 $apb_inputs
set_input_delay  {*}$apb_clock -min 0.0  $apb_inputs
set_output_delay {*}$apb_clock -max 11.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0  $apb_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$core_clock -max 3.125 $scan_inputs
set_input_delay  {*}$core_clock -min 0.0   $scan_inputs
set_output_delay {*}$core_clock -max 3.125 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0   [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# Every crossing between clk and pclk is a four-phase handshake on held data.
# Its delay is bounded by one clk period, whatever the clock phases.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Same handshakes, pclk to clk.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Handshake data is held until acknowledged, so a crossing has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same handshakes, pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# The resets assert asynchronously and are released through synchronizers.
# Their paths into the synchronizers and bypass are bounded by one clk period.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The release is retimed by the synchronizers, so the pins have no hold check.
set_false_path -hold -from [get_ports {rst_n presetn}]
