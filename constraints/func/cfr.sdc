# times in ps, loads in fF

# clocks
create_clock -name clk_core -period 941 [get_ports clk_core]
create_clock -name clk_ring -period 8000 [get_ports clk_ring]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# the memories have a typical view only, so they take twice the derate
set macros [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros

# functional mode: scan shift and the reset bypass are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports {s_axis_tready m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_load 5 [get_ports {sym_strobe_out ring_out_valid ring_out_data* scan_out*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# clk_core: IQ in, west
set iq_in [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -max 376 $iq_in
set_input_delay {*}$core -min 0 $iq_in
set_output_delay {*}$core -max 376 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# clk_core: IQ out, east
set iq_out [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -max 376 $iq_out
set_output_delay {*}$core -min 0 $iq_out
set_input_delay {*}$core -max 376 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# clk_core: symbol strobe, 370 ps in and 470 ps out inside the block
set_input_delay {*}$core -max 571 [get_ports sym_strobe_in]
set_input_delay {*}$core -min 0 [get_ports sym_strobe_in]
set_output_delay {*}$core -max 471 [get_ports sym_strobe_out]
set_output_delay {*}$core -min 0 [get_ports sym_strobe_out]

# clk_ring: register ring
set ring_in [get_ports {ring_in_valid ring_in_data*}]
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 3600 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 3600 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# scan ports, on the clock of their chain
set_input_delay {*}$ring -max 3600 [get_ports {scan_in[0]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring -max 3600 [get_ports {scan_out[0]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[0]}]
set scan_core_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 376 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 376 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out

# resets
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$ring 0 [get_ports rst_ring_n]

# the resets assert asynchronously and release through two-stage synchronizers,
# so their paths are bounded to one clk_core period and carry no hold check
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# the configuration snapshot, the status word and every synchronizer's first stage cross
# between the asynchronous clocks; each settles within one clk_core period, ahead of its
# synchronized qualifier, and a hold check between unrelated edges means nothing
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
