# times in ps, loads in fF

# speed grades: the core period of each, the one figure that a grade changes. GRADE, as a Tcl or an environment
# variable, names the grade; without it these are the constraints of releases 1.0 and 1.1. The output stream's
# budgets are the audio DMA's and stay in absolute time; the scan ports' budget and the bounds below follow the period
set core_periods {release 1111 1ghz 1000}
if {[info exists ::GRADE]} {
    set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
} else {
    set grade release
}
if {![dict exists $core_periods $grade]} {
    error "func.sdc: no speed grade named $grade"
}
set core_period [dict get $core_periods $grade]
set core_half_period [expr {$core_period / 2}]

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# transport clock
create_clock -name transport_clk -period 4000 [get_ports transport_clk]
set_clock_uncertainty -setup 120 [get_clocks transport_clk]
set_clock_uncertainty -hold 8 [get_clocks transport_clk]

# scan_en is held low outside test, so shift paths are timed in the shift mode alone
set_case_analysis 0 [get_ports scan_en]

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

# input stream, transport clock
set transport_outside [at_mean_arrival transport_clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$transport_outside -max 1800 $stream_inputs
set_input_delay {*}$transport_outside -min 0 $stream_inputs
set_output_delay {*}$transport_outside -max 1600 [get_ports s_axis_tready]
set_output_delay {*}$transport_outside -min 0 [get_ports s_axis_tready]

# output stream, core clock
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 445 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 555 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# scan chains, seven on the core clock and the last on the transport clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
# half the core period outside, as the specification gives every port that has no budget of its own
set_input_delay {*}$core_outside -max $core_half_period $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_half_period $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$transport_outside -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$transport_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$transport_outside -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$transport_outside -min 0 [get_ports {scan_out[7]}]

# both resets are asserted asynchronously and reach only the reset synchronizers, so they get a bound instead of a
# budget: half a core period of the grade inside the block, as the specification leaves any port without a budget of
# its own the other half outside
set_max_delay $core_half_period -ignore_clock_latency -from [get_ports {core_rst_n transport_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n transport_rst_n}]

# input fifo crossings
set write_pointer_sync [get_pins -of_objects [get_cells {u_stream_input.u_write_sync.first_stage*}] -filter "direction == input && name == D"]
set read_pointer_sync [get_pins -of_objects [get_cells {u_stream_input.u_read_sync.first_stage*}] -filter "direction == input && name == D"]
# gray pointers into the first synchronizer stage, bounded to one core period of the grade so that no bit lags
# another by more than one sample of the core clock, the faster of the two
set_max_delay $core_period -ignore_clock_latency -from [get_clocks transport_clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks transport_clk] -to $write_pointer_sync
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_sync
# reset requests and their acknowledgements, single bits whose round trip only needs a bound; one core period of the
# grade keeps it under the two-sample wait of the handshake
set core_handshake_sync [get_pins -of_objects [get_cells {u_stream_input.u_transport_reset_sync.first_stage* u_stream_input.u_core_acknowledge_sync.first_stage*}] -filter "direction == input && name == D"]
set transport_handshake_sync [get_pins -of_objects [get_cells {u_stream_input.u_core_reset_sync.first_stage* u_stream_input.u_transport_acknowledge_sync.first_stage*}] -filter "direction == input && name == D"]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks transport_clk] -to $core_handshake_sync
set_false_path -hold -from [get_clocks transport_clk] -to $core_handshake_sync
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $transport_handshake_sync
set_false_path -hold -from [get_clocks core_clk] -to $transport_handshake_sync
# fifo words are read only after their write pointer has passed the synchronizer, within the same bound as the pointer,
# so a word is settled before the pointer that releases it is seen, at either period
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_stream_input.entries*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_stream_input.entries*}] -to [get_clocks core_clk]
