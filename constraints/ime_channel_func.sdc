# CLOCK
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x34}]

# MODE
# Scan shift and the reset bypass are off in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT GROUPS
set north_inputs [get_ports {req_valid req_write req_addr* req_key* req_id* wdat_valid wdat_data* rsp_ready cfg_valid cfg_addr* cfg_data*}]
set north_outputs [get_ports {req_ready wdat_ready rsp_valid rsp_data* rsp_id* rsp_beat* rsp_err cfg_ready sts_*}]
set channel_inputs [get_ports {ch_cmd_ready ch_wdat_ready ch_rdat_valid ch_rdat_data* ch_rdat_tag* ch_meta_ready ch_fill_valid ch_fill_data* ch_fill_tag* ch_sync_ready}]
set channel_outputs [get_ports {ch_cmd_valid ch_cmd_write ch_cmd_addr* ch_cmd_tag* ch_wdat_valid ch_wdat_data* ch_rdat_ready ch_meta_valid ch_meta_write ch_meta_addr* ch_meta_tag* ch_meta_data* ch_fill_ready ch_sync_valid}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n scan_en test_mode scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $north_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $channel_inputs
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 500 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 500 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# The channel inputs come from the block's pins, timed against the band's mean
# clock arrival, which the partitions' registers lead by up to 93 ps at the
# top. They therefore keep 100 ps more than the outputs.
set_input_delay {*}$outside -max 580 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max 480 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# The core reset comes from the reset synchronizer of the top on clk, so it
# takes a north budget and keeps its recovery and removal checks.
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan outputs are stitched but idle in functional use. They get the north
# budget so that no endpoint is left open.
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
