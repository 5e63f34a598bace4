# Measurement partition, scan shift

# Clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Hold the shift enable high, because every chain shifts in this mode.
set_case_analysis 1 [get_ports scan_en]
# Test mode high holds the synchronized reset inactive while the chains shift.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]

# West: samples straight from the top's port buffers
set west_inputs [get_ports {fe_i[*] fe_q[*] fe_gain[*] fe_valid}]
set_input_delay {*}$core_arrival -max 5.55 $west_inputs
set_input_delay {*}$core_arrival -min 0.0 $west_inputs
set_output_delay {*}$core_arrival -max 5.70 [get_ports fe_gain_hold]
set_output_delay {*}$core_arrival -min 0.0 [get_ports fe_gain_hold]

# Time base
set time_inputs [get_ports {time_count[*] time_pps[*]}]
set_input_delay {*}$core_arrival -max 4.0 $time_inputs
set_input_delay {*}$core_arrival -min 0.0 $time_inputs

# Bridge, clk_core side
set_input_delay {*}$core_arrival -max 4.0 [get_ports br_stop]
set_input_delay {*}$core_arrival -min 0.0 [get_ports br_stop]
set bridge_outputs [get_ports {br_ack br_err br_rdata[*]}]
set_output_delay {*}$core_arrival -max 4.0 $bridge_outputs
set_output_delay {*}$core_arrival -min 0.0 $bridge_outputs

# Status and result records
set record_outputs [get_ports {stat_idle stat_flags[*] stat_busy res_we res_addr[*] res_data[*]}]
set_output_delay {*}$core_arrival -max 4.0 $record_outputs
set_output_delay {*}$core_arrival -min 0.0 $record_outputs

# MBIST
set_input_delay {*}$core_arrival -max 4.0 [get_ports bist_start]
set_input_delay {*}$core_arrival -min 0.0 [get_ports bist_start]
set bist_outputs [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$core_arrival -max 4.0 $bist_outputs
set_output_delay {*}$core_arrival -min 0.0 $bist_outputs

# Scan chains, 10 ns at the top's ports and 0.5 ns across the north channel
set_input_delay {*}$core_arrival -max 10.5 [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max 10.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[*]}]

# Asynchronous inputs
set async_inputs [get_ports {meas_rst_n br_req br_write br_addr[*] br_wdata[*]}]
# Bound the reset, the bridge request and its held command to 4 ns from the pin.
# The top bounds the whole crossing to 8 ns in shift and leaves this half to the partition.
set_max_delay 4.0 -ignore_clock_latency -from $async_inputs
# Drop their hold check, because they have no launching clock on this side.
set_false_path -hold -from $async_inputs
