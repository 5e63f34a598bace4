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
cta_top,bench_peak_end_ns,550380
cta_top,bench_peak_start_ns,176900
cta_top,bench_update_cycles,576
cta_top,cell_area_um2,113131
cta_top,core_area_um2,5.71037e+06
cta_top,die_area_um2,5.90152e+06
cta_top,excepted_endpoints,1846
cta_top,exceptions,38
cta_top,hold_slack_ns,0.127315
cta_top,max_delays_ns,8
cta_top,period_ns,8
cta_top,power_mw,100.999
cta_top,setup_slack_ns,0.545974
cta_top,synth_cells,3708
cta_top,timed_endpoints,8910
cta_top,wire_length_um,576873
