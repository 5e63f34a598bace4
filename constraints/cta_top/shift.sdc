# Top level, scan shift

# Clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name hclk -period 40.0 [get_ports hclk]
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Hold the shift enable high, because every chain shifts in this mode.
set_case_analysis 1 [get_ports scan_en]
# Test mode high holds the resets and pwr_req inactive and the clamps open while the chains shift.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_load 0.05 [get_ports fe_gain_hold]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set bus_arrival [at_mean_arrival hclk]
set tap_arrival [at_mean_arrival tck]

# West: front end on clk_core
set west_inputs [get_ports {fe_i[*] fe_q[*] fe_gain[*] fe_valid}]
set_input_delay {*}$core_arrival -max 5.2 $west_inputs
set_input_delay {*}$core_arrival -min 0.0 $west_inputs
set_output_delay {*}$core_arrival -max 5.2 [get_ports fe_gain_hold]
set_output_delay {*}$core_arrival -min 0.0 [get_ports fe_gain_hold]

# South: AHB-Lite, interrupt and power request on hclk
# hresetn is released synchronously to hclk by the bus, so it is timed like the bus.
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$bus_arrival -max 4.5 $bus_inputs
set_input_delay {*}$bus_arrival -min 0.0 $bus_inputs
set bus_outputs [get_ports {hrdata[*] hreadyout hresp irq pwr_req}]
set_output_delay {*}$bus_arrival -max 4.5 $bus_outputs
set_output_delay {*}$bus_arrival -min 0.0 $bus_outputs

# North: test access port on tck
# tdo is launched on the falling edge and taken outside on the rising edge.
set_input_delay {*}$tap_arrival -max 10.0 [get_ports {tms tdi}]
set_input_delay {*}$tap_arrival -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap_arrival -max 10.0 [get_ports tdo]
set_output_delay {*}$tap_arrival -min 0.0 [get_ports tdo]

# North: scan chains, each on its own clock
# Chains 0 to 16 run on clk_core, 17 and 18 on hclk, 19 on tck.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_input_delay {*}$core_arrival -max 10.0 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_scan_inputs
set_output_delay {*}$core_arrival -max 10.0 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_scan_outputs
set_input_delay {*}$bus_arrival -max 10.0 [get_ports {scan_in[17] scan_in[18]}]
set_input_delay {*}$bus_arrival -min 0.0 [get_ports {scan_in[17] scan_in[18]}]
set_output_delay {*}$bus_arrival -max 10.0 [get_ports {scan_out[17] scan_out[18]}]
set_output_delay {*}$bus_arrival -min 0.0 [get_ports {scan_out[17] scan_out[18]}]
set_input_delay {*}$tap_arrival -max 10.0 [get_ports {scan_in[19]}]
set_input_delay {*}$tap_arrival -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$tap_arrival -max 10.0 [get_ports {scan_out[19]}]
set_output_delay {*}$tap_arrival -min 0.0 [get_ports {scan_out[19]}]

# Asynchronous inputs
set async_inputs [get_ports {gnss_pps pwr_ack core_rst_n trst_n}]
# Bound the GNSS pulse, the power acknowledge and the two asynchronous resets to 8 ns from the pin, the 125 MHz grade's period.
# Each enters a synchronizer or an asynchronous reset and has no clock of its own.
set_max_delay 8.0 -ignore_clock_latency -from $async_inputs
# Drop their hold check, because they have no launching clock.
set_false_path -hold -from $async_inputs

# Crossings between the asynchronous clocks
# Bound each crossing to the 125 MHz grade's 8 ns, because it ends in a two-flop synchronizer
# or carries data held stable while a synchronized level qualifies it.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# Bound the hclk to clk_core crossings (requests, held commands) the same way.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# Bound the tck to hclk crossings (MBIST request, acknowledge) the same way.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks hclk]
# Bound the hclk to tck crossings (MBIST status) the same way.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks tck]
# Drop the hold check of every crossing, because the launching and capturing edges have no fixed phase.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
# Drop the hold check from hclk to clk_core for the same reason.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# Drop the hold check from tck to hclk for the same reason.
set_false_path -hold -from [get_clocks tck] -to [get_clocks hclk]
# Drop the hold check from hclk to tck for the same reason.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks tck]
