# CORE CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCHEDULER CLOCK
create_clock -name sched_clk -period 10000 [get_ports sched_clk]
set_clock_uncertainty -setup 38 [get_clocks sched_clk]
set_clock_uncertainty -hold 8 [get_clocks sched_clk]

# SCAN CONTROLS
# Shift holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift holds test_mode high, which opens every clock gate and bypasses the reset synchronisers.
set_case_analysis 1 [get_ports test_mode]
# Shift holds both resets inactive, as the scan shift simulation does, so the synchronisers'
# reset pins and the bypassed resets have no timing while the chains shift.
set_case_analysis 1 [get_ports {rst_n sched_rst_n}]

source [file dirname [info script]]/dqm.common.sdc

# CLOCK CROSSINGS
# No chain holds flops of both clocks, and with scan_en high every scan flop takes its scan input,
# so no path between the two clocks is captured while the chains shift. Those paths are bounded
# as in the functional mode, and have no hold relation, because the scheduler clock's registers
# are clocked about 280 ps before the core clock's.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sched_clk]
# The same bound applies from the scheduler side to the core side.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks sched_clk] -to [get_clocks clk]
# A synchroniser has no hold relation to the clock that launched its input.
set_false_path -hold -from [get_clocks clk] -to [get_clocks sched_clk]
# Nor does one on the core side to the scheduler clock.
set_false_path -hold -from [get_clocks sched_clk] -to [get_clocks clk]

# PORT BUDGETS
# Every port gets 30% of the shift period each way, against the clock of its own chain or lane.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set scheduler [at_mean_arrival sched_clk]

# CORE PORTS
set core_in {rst_n scan_en test_mode}
set core_out {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_in "scan_in\[$chain\]"
  lappend core_out "scan_out\[$chain\]"
}
set core_in [get_ports [concat $core_in {desc*_valid desc*_data[*]}]]
set core_out [get_ports [concat $core_out {desc*_ready deq*}]]
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out

# SCHEDULER PORTS
set scheduler_in [get_ports {sched_rst_n sch_cmd*_valid sch_cmd*_data[*] scan_in[38] scan_in[39]}]
set scheduler_out [get_ports {sch_cmd*_ready sch_ntf*_valid sch_ntf*_data[*] sch_core_ready
  scan_out[38] scan_out[39]}]
set_input_delay {*}$scheduler -max 3000 $scheduler_in
set_input_delay {*}$scheduler -min 0 $scheduler_in
set_output_delay {*}$scheduler -max 3000 $scheduler_out
set_output_delay {*}$scheduler -min 0 $scheduler_out
