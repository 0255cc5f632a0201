# times in ps, loads in fF

# core clock
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 120 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# transport clock
create_clock -name transport_clk -period 5000 [get_ports transport_clk]
set_clock_uncertainty -setup 120 [get_clocks transport_clk]
set_clock_uncertainty -hold 8 [get_clocks transport_clk]

# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have typical views only, so their own delays get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# every port takes 40% of the shift period outside
set transport_outside [at_mean_arrival transport_clk]
set core_outside [at_mean_arrival core_clk]

# transport side
set transport_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid scan_in[7]}]
set transport_outputs [get_ports {s_axis_tready scan_out[7]}]
set_input_delay {*}$transport_outside -max 2000 $transport_inputs
set_input_delay {*}$transport_outside -min 0 $transport_inputs
set_output_delay {*}$transport_outside -max 2000 $transport_outputs
set_output_delay {*}$transport_outside -min 0 $transport_outputs

# core side
set core_inputs [get_ports {m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# both resets are asserted asynchronously and reach only the reset synchronizers, so they get a bound instead of a budget
set_max_delay 2000 -ignore_clock_latency -from [get_ports {core_rst_n transport_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n transport_rst_n}]

# input fifo crossings
set write_pointer_sync [get_pins -of_objects [get_cells {u_stream_input.u_write_sync.first_stage*}] -filter "direction == input && name == D"]
set read_pointer_sync [get_pins -of_objects [get_cells {u_stream_input.u_read_sync.first_stage*}] -filter "direction == input && name == D"]
# the tester runs the two clocks from separate sources, so the crossings keep their bound of one period
set_max_delay 5000 -ignore_clock_latency -from [get_clocks transport_clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks transport_clk] -to $write_pointer_sync
set_max_delay 5000 -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_sync
# reset requests and their acknowledgements, single bits whose round trip only needs a bound
set core_handshake_sync [get_pins -of_objects [get_cells {u_stream_input.u_transport_reset_sync.first_stage* u_stream_input.u_core_acknowledge_sync.first_stage*}] -filter "direction == input && name == D"]
set transport_handshake_sync [get_pins -of_objects [get_cells {u_stream_input.u_core_reset_sync.first_stage* u_stream_input.u_transport_acknowledge_sync.first_stage*}] -filter "direction == input && name == D"]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks transport_clk] -to $core_handshake_sync
set_false_path -hold -from [get_clocks transport_clk] -to $core_handshake_sync
set_max_delay 5000 -ignore_clock_latency -from [get_clocks core_clk] -to $transport_handshake_sync
set_false_path -hold -from [get_clocks core_clk] -to $transport_handshake_sync
# fifo words are read only after their write pointer has passed the synchronizer
set_max_delay 5000 -ignore_clock_latency -from [get_cells {u_stream_input.entries*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_stream_input.entries*}] -to [get_clocks core_clk]
