# Measurement partition, synthesis and layout

# Clock
create_clock -name clk_core -period 7.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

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
set_input_delay {*}$core_arrival -max 3.75 $time_inputs
set_input_delay {*}$core_arrival -min 0.0 $time_inputs

# Bridge, clk_core side
set_input_delay {*}$core_arrival -max 3.75 [get_ports br_stop]
set_input_delay {*}$core_arrival -min 0.0 [get_ports br_stop]
set bridge_outputs [get_ports {br_ack br_err br_rdata[*]}]
set_output_delay {*}$core_arrival -max 3.75 $bridge_outputs
set_output_delay {*}$core_arrival -min 0.0 $bridge_outputs

# Status and result records
set record_outputs [get_ports {stat_idle stat_flags[*] stat_busy res_we res_addr[*] res_data[*]}]
set_output_delay {*}$core_arrival -max 3.75 $record_outputs
set_output_delay {*}$core_arrival -min 0.0 $record_outputs

# MBIST
set_input_delay {*}$core_arrival -max 3.75 [get_ports bist_start]
set_input_delay {*}$core_arrival -min 0.0 [get_ports bist_start]
set bist_outputs [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$core_arrival -max 3.75 $bist_outputs
set_output_delay {*}$core_arrival -min 0.0 $bist_outputs

# Scan chains and test controls
# The controls stay free, so that the shift paths between flops are timed and repaired for hold.
# Test mode is static while the clocks run, so it gets only the top's feedthrough as delay.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_arrival -max 2.5 $scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $scan_inputs
set_input_delay {*}$core_arrival -max 0.5 [get_ports scan_mode]
set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_mode]
set_output_delay {*}$core_arrival -max 2.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[*]}]

# Asynchronous inputs
set async_inputs [get_ports {meas_rst_n br_req br_write br_addr[*] br_wdata[*]}]
# Bound the reset, the bridge request and its held command to half a clk_core period from the pin.
# The top bounds the whole crossing to one clk_core period, 7.5 ns, and leaves this half to the partition.
set_max_delay 3.75 -ignore_clock_latency -from $async_inputs
# Drop their hold check, because they have no launching clock on this side.
set_false_path -hold -from $async_inputs
