
# clk
create_clock -name clk -period 1176 [get_ports clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# uncertainty and derates
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models have a typical view only, so their own delays get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# functional mode
# scan_en is held low, so every flop takes its functional input and every
# clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# drive, load and slew
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 4 [all_inputs]

# Kept 70 ps under the kit's 320 ps, so that slews after extraction stay
# inside the SS tables.
set_max_transition 250 [current_design]

# port budgets against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# pixel stream
set pixel_inputs [get_ports {s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tuser s_axis_pix_tlast}]
set_input_delay {*}$clk_arrival -max 530 $pixel_inputs
set_input_delay {*}$clk_arrival -min 0 $pixel_inputs
set_output_delay {*}$clk_arrival -max 530 [get_ports s_axis_pix_tready]
set_output_delay {*}$clk_arrival -min 0 [get_ports s_axis_pix_tready]

# segment stream
set segment_outputs [get_ports {m_axis_seg_tdata[*] m_axis_seg_tvalid m_axis_seg_tlast}]
set_output_delay {*}$clk_arrival -max 590 $segment_outputs
set_output_delay {*}$clk_arrival -min 0 $segment_outputs
set_input_delay {*}$clk_arrival -max 590 [get_ports m_axis_seg_tready]
set_input_delay {*}$clk_arrival -min 0 [get_ports m_axis_seg_tready]

# register ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_out_ready}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid ring_in_ready}]
set_input_delay {*}$ring_arrival -max 4000 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max 4000 $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# scan ports, 40% of their chain's clock
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_arrival -max 470.4 $clk_scan_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_scan_inputs
set_output_delay {*}$clk_arrival -max 470.4 $clk_scan_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_scan_outputs
set_input_delay {*}$ring_arrival -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_arrival -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {scan_out[8]}]

# resets
# rst_n and ring_rst_n are asynchronous at the pins and reach only the first
# stage of their synchronizers. The input delay gives each pin its clock for
# the checks, and the bound of one clk period governs, with no hold check.
set_input_delay {*}$clk_arrival 0 [get_ports rst_n]
set_input_delay {*}$ring_arrival 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 1176 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# configuration crossing
# The held settings are copied one clk cycle after the synchronized request
# rises, up to four clk periods after the offer. A new offer changes them
# only while both handshakes are idle, but a ring reset reloads them at any
# time; with clk at least five times as fast as ring_clk (doc/integration.rst,
# Clocks and resets) the main domain has copied an offer before a ring_clk
# edge can change it. Their path and each synchronizer input are bounded to
# one clk period. The two clocks are asynchronous, so these paths have no
# hold relation.
set ring_to_main [get_pins {u_config_cdc.u_request_sync.stage0*/D u_config_cdc.settings_next*/D}]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ring_clk] -to $ring_to_main
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_main
set main_to_ring [get_pins {u_config_cdc.u_acknowledge_sync.stage0*/D u_config_cdc.u_reload_sync.stage0*/D}]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to $main_to_ring
set_false_path -hold -from [get_clocks clk] -to $main_to_ring
