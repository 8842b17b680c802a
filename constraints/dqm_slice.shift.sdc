# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN CONTROLS
# Shift holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift holds test_mode high, which opens every clock gate.
set_case_analysis 1 [get_ports test_mode]

source [file dirname [info script]]/dqm_slice.common.sdc

# PORT BUDGETS
# Every port gets 30% of the shift period each way.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
# The link return data and error keep the early bound of the functional mode, since the top's
# path from the bank SRAMs is the same in shift.
set_input_delay {*}$core -min 120 [get_ports {lnk_ret_data[*] lnk_ret_err}]
set_output_delay {*}$core -max 3000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
