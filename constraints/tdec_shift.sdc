# ------------------------------------------------------------------------------
# tdec_shift.sdc    Scan shift mode constraints of tdec
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clock pins are driven by the one tester clock in shift, so the two
# clocks are left related and chains that change domain are timed.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold  0.05  [get_clocks clk]

create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6  [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks pclk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode is on, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop shifts.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the core reset inactive during shift.
set_case_analysis 1 [get_ports rst_n]
# The tester holds the APB reset inactive during shift.
set_case_analysis 1 [get_ports presetn]

source constraints/tdec_common.tcl

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

set core_inputs  [get_ports {car_valid car_data[*] dec_ready scan_en scan_mode scan_in[*]}]
set core_outputs [get_ports {car_ready dec_valid dec_data[*] dec_last scan_out[*]}]
set_input_delay  {*}$core_clock -max 10.0 $core_inputs
set_input_delay  {*}$core_clock -min 0.0  $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0  $core_outputs

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay  {*}$apb_clock -min 0.0  $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0  $apb_outputs
