# clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
# the ports face neighboring blocks on the same die, so each sees a short wire
# and one input pin
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_cfg [at_mean_arrival cfg_clk]

# sample stream, west edge
set sample_in [get_ports {sample_data[*] sample_valid}]
set_input_delay {*}$outside -max 540 $sample_in
set_input_delay {*}$outside -min 0 $sample_in
set_output_delay {*}$outside -max 540 [get_ports sample_credit]
set_output_delay {*}$outside -min 0 [get_ports sample_credit]

# result stream, east edge
set_input_delay {*}$outside -max 375 [get_ports result_ready]
set_input_delay {*}$outside -min 0 [get_ports result_ready]
set result_out [get_ports {result_data[*] result_valid}]
set_output_delay {*}$outside -max 375 $result_out
set_output_delay {*}$outside -min 0 $result_out

# register port
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside_cfg -max 2000 $reg_in
set_input_delay {*}$outside_cfg -min 0 $reg_in
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside_cfg -max 2000 $reg_out
set_output_delay {*}$outside_cfg -min 0 $reg_out

# scan chains
# the chains only shift with scan_en high, but their ports get the stream and
# register port budgets here so that no endpoint is left unconstrained
set scan_in_clk [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_out_clk [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 375 $scan_in_clk
set_input_delay {*}$outside -min 0 $scan_in_clk
set_output_delay {*}$outside -max 375 $scan_out_clk
set_output_delay {*}$outside -min 0 $scan_out_clk
set_input_delay {*}$outside_cfg -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$outside_cfg -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$outside_cfg -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$outside_cfg -min 0 [get_ports {scan_out[8]}]

# resets
# The input delays only give each reset a launching clock, and the bounds
# below take over from the recovery checks.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$outside_cfg 0 [get_ports cfg_rst_n]

# rst_n is asynchronous and only clears u_reset_sync, which releases it on
# clk. The bound keeps the pin within one functional clk period of both
# flops, and the hold check is dropped because the synchronizer absorbs any
# arrival.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is asynchronous and only clears u_cfg_reset_sync, bounded to one
# functional cfg_clk period for the same reason
set_max_delay 4000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# cfg_rst_n has no hold relation to any clock
set_false_path -hold -from [get_ports cfg_rst_n]

# clock domain crossings
# cfg_clk to clk carries the request into a two-flop synchronizer and the
# address and data that the loader samples once the request is through it.
# A bound of one functional clk period keeps every bit settled before the
# first synchronizer edge.
set_max_delay 833 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# the clocks are asynchronous, so the crossing has no hold relation
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# clk to cfg_clk carries the acknowledge and the compute reset into two-flop
# synchronizers and the read data that is sampled after the acknowledge is
# through. A bound of one functional clk period keeps the read data settled
# long before that.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# the clocks are asynchronous, so the crossing has no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
