name,figure,value
cta_meas,bench_peak_end_ns,550380
cta_meas,bench_peak_start_ns,176900
cta_meas,bench_update_cycles,576
cta_meas,cell_area_um2,1.48786e+06
cta_meas,core_area_um2,4.04684e+06
cta_meas,die_area_um2,4.11787e+06
cta_meas,excepted_endpoints,228
cta_meas,exceptions,8
cta_meas,hold_slack_ns,0.097673
cta_meas,max_delays_ns,4
cta_meas,period_ns,8
cta_meas,power_mw,71.3717
cta_meas,setup_slack_ns,0.338131
cta_meas,synth_cells,88884
cta_meas,timed_endpoints,45127
cta_meas,wire_length_um,5.47192e+06
cta_top,bench_peak_end_ns,550380
cta_top,bench_peak_start_ns,176900
cta_top,bench_update_cycles,576
cta_top,cell_area_um2,115227
cta_top,core_area_um2,4.78983e+06
cta_top,die_area_um2,4.96477e+06
cta_top,excepted_endpoints,1864
cta_top,exceptions,38
cta_top,hold_slack_ns,0.103862
cta_top,max_delays_ns,8
cta_top,period_ns,8
cta_top,power_mw,74.9434
cta_top,setup_slack_ns,0.646267
cta_top,synth_cells,3076
cta_top,timed_endpoints,9001
cta_top,wire_length_um,538373
cta_top_bridge_reset,bench_peak_end_ns,550380
cta_top_bridge_reset,bench_peak_start_ns,176900
cta_top_bridge_reset,bench_update_cycles,576
cta_top_bridge_reset,cell_area_um2,115227
cta_top_bridge_reset,core_area_um2,4.78983e+06
cta_top_bridge_reset,die_area_um2,4.96477e+06
cta_top_bridge_reset,excepted_endpoints,1876
cta_top_bridge_reset,exceptions,38
cta_top_bridge_reset,hold_slack_ns,0.103795
cta_top_bridge_reset,max_delays_ns,8
cta_top_bridge_reset,period_ns,8
cta_top_bridge_reset,power_mw,74.9627
cta_top_bridge_reset,setup_slack_ns,0.64894
cta_top_bridge_reset,synth_cells,3062
cta_top_bridge_reset,timed_endpoints,9011
cta_top_bridge_reset,wire_length_um,540362
cta_top_pps_edge,bench_peak_end_ns,550380
cta_top_pps_edge,bench_peak_start_ns,176900
cta_top_pps_edge,bench_update_cycles,576
cta_top_pps_edge,cell_area_um2,120082
cta_top_pps_edge,core_area_um2,4.78983e+06
cta_top_pps_edge,die_area_um2,4.96477e+06
cta_top_pps_edge,excepted_endpoints,1862
cta_top_pps_edge,exceptions,38
cta_top_pps_edge,hold_slack_ns,0.111047
cta_top_pps_edge,max_delays_ns,8
cta_top_pps_edge,period_ns,8
cta_top_pps_edge,power_mw,102.604
cta_top_pps_edge,setup_slack_ns,0.332064
cta_top_pps_edge,synth_cells,3669
cta_top_pps_edge,timed_endpoints,8953
cta_top_pps_edge,wire_length_um,582977
