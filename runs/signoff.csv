name,figure,value
cta_meas,bench_peak_end_ns,523736
cta_meas,bench_peak_start_ns,173591
cta_meas,bench_update_cycles,576
cta_meas,cell_area_um2,1.50527e+06
cta_meas,core_area_um2,4.04684e+06
cta_meas,die_area_um2,4.11787e+06
cta_meas,excepted_endpoints,340
cta_meas,exceptions,8
cta_meas,hold_slack_ns,0.107496
cta_meas,max_delays_ns,7.75
cta_meas,period_ns,7.5
cta_meas,power_mw,76.6872
cta_meas,setup_slack_ns,0.160269
cta_meas,synth_cells,90271
cta_meas,timed_endpoints,45183
cta_meas,wire_length_um,5.46892e+06
cta_top,bench_peak_end_ns,523736
cta_top,bench_peak_start_ns,173591
cta_top,bench_update_cycles,576
cta_top,cell_area_um2,115588
cta_top,core_area_um2,4.78983e+06
cta_top,die_area_um2,4.96477e+06
cta_top,excepted_endpoints,1872
cta_top,exceptions,38
cta_top,hold_slack_ns,0.110282
cta_top,max_delays_ns,15.5
cta_top,period_ns,7.5
cta_top,power_mw,80.5253
cta_top,setup_slack_ns,0.534287
cta_top,synth_cells,3100
cta_top,timed_endpoints,9035
cta_top,wire_length_um,553351
