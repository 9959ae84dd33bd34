# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift: every flop loads from its scan input, every clock gate is open and
# both reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT GROUPS
set core_inputs [get_ports {rst_n fab*_req_valid fab*_req_write fab*_req_addr* fab*_req_key* fab*_req_id* fab*_wdat_valid fab*_wdat_data* fab*_rsp_ready ch*_cmd_ready ch*_wdat_ready ch*_rdat_valid ch*_rdat_data* ch*_rdat_tag* ch*_meta_ready ch*_fill_valid ch*_fill_data* ch*_fill_tag* ch*_sync_ready}]
set core_outputs [get_ports {fab*_req_ready fab*_wdat_ready fab*_rsp_valid fab*_rsp_data* fab*_rsp_id* fab*_rsp_beat fab*_rsp_err ch*_cmd_valid ch*_cmd_write ch*_cmd_addr* ch*_cmd_tag* ch*_wdat_valid ch*_wdat_data* ch*_rdat_ready ch*_meta_valid ch*_meta_write ch*_meta_addr* ch*_meta_tag* ch*_meta_data* ch*_fill_ready ch*_sync_valid}]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_first ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_first ring_out_data*}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_scan_input [get_ports {scan_in[8]}]
set ring_scan_output [get_ports {scan_out[8]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_en test_mode scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $core_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ring_inputs
set_load 5 [all_outputs]

# PORT BUDGETS
# A fifth of the shift period on each side of every port. With the
# synchronizers bypassed the reset pins are plain data inputs of their domain.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

set_input_delay {*}$core_outside -max 2000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set_input_delay {*}$ring_outside -max 2000 $ring_scan_input
set_input_delay {*}$ring_outside -min 0 $ring_scan_input
set_output_delay {*}$ring_outside -max 2000 $ring_scan_output
set_output_delay {*}$ring_outside -min 0 $ring_scan_output

set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# RESETS
# With test_mode at 1 both synchronizers are bypassed, so the release of
# their clear pins reaches no register in this mode. Their removal checks
# are left out; recovery stays timed by the budgets above.
set reset_clears [get_pins {u_rst_sync.stage*/RESETN u_ring_rst_sync.stage*/RESETN}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to $reset_clears

# RING BRIDGES
# The two shift clocks come from separate tester pins with no phase relation.
# Chains never mix the domains, so the only crossings are the bridges' own
# synchronizers and held data, bounded by one core period as in func. Hold does
# not apply between unrelated clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
