# CORE CLOCK
create_clock -name clk -period 1129.9 [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCHEDULER CLOCK
create_clock -name sched_clk -period 1250 [get_ports sched_clk]
set_clock_uncertainty -setup 38 [get_clocks sched_clk]
set_clock_uncertainty -hold 8 [get_clocks sched_clk]

# SCAN CONTROLS
# Functional mode holds scan_en low, so every scan flop takes its data input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test_mode low, so every clock gate follows its enable and the reset
# synchronisers stay in the reset path.
set_case_analysis 0 [get_ports test_mode]

source [file dirname [info script]]/dqm.common.sdc

# CLOCK CROSSINGS
# The core and scheduler clocks are asynchronous, and every path between them enters a Gray
# pointer synchroniser or a FIFO word that a synchronised pointer selects. Each such path is
# bounded below both periods instead of timed between unrelated edges.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sched_clk]
# The same bound applies from the scheduler side to the core side.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks sched_clk] -to [get_clocks clk]
# A synchroniser has no hold relation to the clock that launched its input.
set_false_path -hold -from [get_clocks clk] -to [get_clocks sched_clk]
# Nor does one on the core side to the scheduler clock.
set_false_path -hold -from [get_clocks sched_clk] -to [get_clocks clk]

# RESETS
# The core reset reaches only the clear pins of its reset synchronisers, one in each clock domain.
# Their outputs are read only by registers at an edge of their own clock, and those registers reset
# the logic and close the ports, so the arrival is bounded rather than timed to either clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_n]
# The scheduler reset reaches only the clear pins of its own reset synchronisers in the same way,
# and is bounded alike.
set_max_delay 1000 -ignore_clock_latency -from [get_ports sched_rst_n]
# Nor has the scheduler reset a hold relation.
set_false_path -hold -from [get_ports sched_rst_n]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set scheduler [at_mean_arrival sched_clk]

# DESCRIPTOR PORTS
set descriptor_in [get_ports {desc*_valid desc*_data[*]}]
set_input_delay {*}$core -max 450 $descriptor_in
set_input_delay {*}$core -min 0 $descriptor_in
set_output_delay {*}$core -max 450 [get_ports desc*_ready]
set_output_delay {*}$core -min 0 [get_ports desc*_ready]

# RESULT PORTS
set_output_delay {*}$core -max 565 [get_ports deq*]
set_output_delay {*}$core -min 0 [get_ports deq*]

# SCHEDULER PORTS
set scheduler_in [get_ports {sch_cmd*_valid sch_cmd*_data[*]}]
set scheduler_out [get_ports {sch_cmd*_ready sch_ntf*_valid sch_ntf*_data[*] sch_core_ready}]
set_input_delay {*}$scheduler -max 560 $scheduler_in
set_input_delay {*}$scheduler -min 0 $scheduler_in
set_output_delay {*}$scheduler -max 560 $scheduler_out
set_output_delay {*}$scheduler -min 0 $scheduler_out

# SCAN PORTS
# Scan ports keep 30% of the period here too, so that no endpoint is left unconstrained. Chains 38
# and 39 hold the scheduler-clock flops of the crossing, and chains 0 to 37 hold core flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 339 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 339 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$scheduler -max 375 [get_ports {scan_in[38] scan_in[39]}]
set_input_delay {*}$scheduler -min 0 [get_ports {scan_in[38] scan_in[39]}]
set_output_delay {*}$scheduler -max 375 [get_ports {scan_out[38] scan_out[39]}]
set_output_delay {*}$scheduler -min 0 [get_ports {scan_out[38] scan_out[39]}]
