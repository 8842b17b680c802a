# CLOCK
create_clock -name clk -period 1129.9 [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN CONTROLS
# Functional mode holds scan_en low, so every scan flop takes its data input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test_mode low, so every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]

source [file dirname [info script]]/dqm_slice.common.sdc

# PORT BUDGETS
# Each delay is the time that the top spends outside the slice on that path. Buffered top wire
# costs about 0.8 ps/um (290 ps for 360 um), with 140 um from the west and east pins and up to
# 250 um from the scheduler crossing. Link paths also carry the 60 ps of skew allowed between
# bank and slice clocks, except the link requests, which carry what the top's tree stage showed
# (run top-g4): the banks clocked up to 150 ps before the slice registers and the arbiter and
# bank mux at about 300 ps once rebuilt for depth.
#   descriptor in   450 pin budget + 115 wire = 565
#   result out      565 pin budget + 115 wire = 680
#   link request    200 wire + 300 arbiter and mux + 55 SRAM setup + 150 skew = 705, taken as 740
#   read forwarded  740 as a link request, although its path ends sooner, at the crossbar's
#                   corrected-error register
#   link return     240 SRAM + 230 SEC-DED + 60 return mux + 290 wire + 60 skew = 880
#   return valid, id  45 launch + 290 wire + 60 skew = 395, taken as 400: both leave registers in
#                   the crossbar (return_valid, return_id), not a bank SRAM
#   write ack       45 launch + 290 wire + 60 skew = 395, taken as 400
#   lanes           150 FIFO logic + 200 wire = 350
#   reset, status   45 launch + 200 wire = 245, taken as 250
# Early bounds are 0, except on the link return data and error, which leave a bank SRAM: 218 SRAM
# clock-to-output less 10% early derate = 196, less 60 skew = 136, taken as 120.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# DESCRIPTOR LINK
set descriptor_in [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -max 565 $descriptor_in
set_input_delay {*}$core -min 0 $descriptor_in
set_output_delay {*}$core -max 565 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# RESULTS
set_output_delay {*}$core -max 680 [get_ports deq_*]
set_output_delay {*}$core -min 0 [get_ports deq_*]

# LINK REQUESTS
set link_request [get_ports {lnk_wr_valid lnk_wr_addr[*] lnk_wr_data[*]
  lnk_rd_valid lnk_rd_addr[*] lnk_rd_id lnk_rd_forwarded[*]}]
set_output_delay {*}$core -max 740 $link_request
set_output_delay {*}$core -min 0 $link_request

# LINK RETURNS
set_input_delay {*}$core -max 880 [get_ports {lnk_ret_data[*] lnk_ret_err}]
set_input_delay {*}$core -max 400 [get_ports {lnk_ret_valid lnk_ret_id}]
set_input_delay {*}$core -min 0 [get_ports {lnk_ret_valid lnk_ret_id}]
set_input_delay {*}$core -min 120 [get_ports {lnk_ret_data[*] lnk_ret_err}]
set_input_delay {*}$core -max 400 [get_ports lnk_wr_ack]
set_input_delay {*}$core -min 0 [get_ports lnk_wr_ack]

# COMMAND AND NOTIFICATION LANES
set lane_in [get_ports {cmd_valid cmd_data[*] ntf_ready}]
set lane_out [get_ports {cmd_ready ntf_valid ntf_data[*]}]
set_input_delay {*}$core -max 350 $lane_in
set_input_delay {*}$core -min 0 $lane_in
set_output_delay {*}$core -max 350 $lane_out
set_output_delay {*}$core -min 0 $lane_out

# RESET AND STATUS
set_input_delay {*}$core -max 250 [get_ports {rst_n sched_ready}]
set_input_delay {*}$core -min 0 [get_ports {rst_n sched_ready}]
set_output_delay {*}$core -max 250 [get_ports slice_ready]
set_output_delay {*}$core -min 0 [get_ports slice_ready]

# SCAN PORTS
# Scan ports keep 30% of the period here too, so that no endpoint is left unconstrained.
set_input_delay {*}$core -max 339 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 339 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
