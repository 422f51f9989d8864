# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# every scan flop takes its SI and every clock gate is open while shifting
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# mesh inputs
set mesh_in [get_ports {north_in[*] east_in[*] south_in[*] west_in[*]}]
set_input_delay {*}$outside -max 310 $mesh_in
set_input_delay {*}$outside -min 25 $mesh_in

set mesh_pass_in [get_ports {north_pass_in[*] east_pass_in[*] south_pass_in[*] west_pass_in[*]}]
set_input_delay {*}$outside -max 567 $mesh_pass_in
set_input_delay {*}$outside -min 25 $mesh_pass_in

# mesh outputs
set mesh_out [get_ports {north_out[*] east_out[*] south_out[*] west_out[*]}]
set_output_delay {*}$outside -max 524 $mesh_out
set_output_delay {*}$outside -min 0 $mesh_out

set mesh_pass_out [get_ports {north_pass_out[*] east_pass_out[*] south_pass_out[*] west_pass_out[*]}]
set_output_delay {*}$outside -max 267 $mesh_pass_out
set_output_delay {*}$outside -min 0 $mesh_pass_out

# sequencer and load bus
set control [get_ports {rst_n seq_context[*] seq_stall load_valid load_addr[*] load_data[*]}]
set_input_delay {*}$outside -max 615 $control
set_input_delay {*}$outside -min 25 $control

# scan chains
# scan_en comes from the south strip like the control inputs. Its budget
# matters only where the flow leaves it free.
set_input_delay {*}$outside -max 615 [get_ports scan_en]
set_input_delay {*}$outside -min 25 [get_ports scan_en]
# a hop between tiles of one chain can cross the array, so each side of it
# gets half the shift period
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 25 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
