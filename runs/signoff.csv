name,figure,value
cta_meas,bench_peak_end_ns,523736
cta_meas,bench_peak_start_ns,173606
cta_meas,bench_update_cycles,576
cta_meas,cell_area_um2,1.49355e+06
cta_meas,core_area_um2,4.04684e+06
cta_meas,die_area_um2,4.11787e+06
cta_meas,excepted_endpoints,288
cta_meas,exceptions,8
cta_meas,hold_slack_ns,0.107603
cta_meas,max_delays_ns,7.75
cta_meas,period_ns,7.5
cta_meas,power_mw,75.0559
cta_meas,setup_slack_ns,0.157099
cta_meas,synth_cells,90271
cta_meas,timed_endpoints,45157
cta_meas,wire_length_um,5.54308e+06
cta_top,bench_peak_end_ns,523736
cta_top,bench_peak_start_ns,173606
cta_top,bench_update_cycles,576
cta_top,cell_area_um2,117751
cta_top,core_area_um2,4.78983e+06
cta_top,die_area_um2,4.96477e+06
cta_top,excepted_endpoints,1872
cta_top,exceptions,38
cta_top,hold_slack_ns,0.10853
cta_top,max_delays_ns,15.5
cta_top,period_ns,7.5
cta_top,power_mw,78.7752
cta_top,setup_slack_ns,0.361998
cta_top,synth_cells,3086
cta_top,timed_endpoints,9285
cta_top,wire_length_um,547812
