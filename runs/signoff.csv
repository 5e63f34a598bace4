name,figure,value
cta_meas,bench_peak_end_ns,550380
cta_meas,bench_peak_start_ns,176900
cta_meas,bench_update_cycles,576
cta_meas,cell_area_um2,1.46384e+06
cta_meas,core_area_um2,4.7501e+06
cta_meas,die_area_um2,4.82712e+06
cta_meas,excepted_endpoints,292
cta_meas,exceptions,8
cta_meas,hold_slack_ns,0.12633
cta_meas,max_delays_ns,4
cta_meas,period_ns,8
cta_meas,power_mw,95.0375
cta_meas,setup_slack_ns,0.344584
cta_meas,synth_cells,88794
cta_meas,timed_endpoints,45109
cta_meas,wire_length_um,5.20418e+06
