name,figure,value
uwbrx,bench_peak_end_ns,110413
uwbrx,bench_peak_start_ns,30395.5
uwbrx,bench_sample_msps,499.201
uwbrx,cell_area_um2,865322
uwbrx,core_area_um2,3.19941e+06
uwbrx,die_area_um2,6.25e+06
uwbrx,excepted_endpoints,249
uwbrx,exceptions,19
uwbrx,hold_slack_ns,0.049719
uwbrx,max_delays_ns,22.554
uwbrx,period_ns,7.518
uwbrx,power_mw,106.358
uwbrx,setup_slack_ns,0.731259
uwbrx,synth_cells,34360
uwbrx,timed_endpoints,65370
uwbrx,wire_length_um,2.5462e+06
uwbrx_160,bench_peak_end_ns,106016
uwbrx_160,bench_peak_start_ns,25998.5
uwbrx_160,bench_sample_msps,499.201
uwbrx_160,cell_area_um2,865322
uwbrx_160,core_area_um2,3.19941e+06
uwbrx_160,die_area_um2,6.25e+06
uwbrx_160,excepted_endpoints,249
uwbrx_160,exceptions,19
uwbrx_160,hold_slack_ns,0.049719
uwbrx_160,max_delays_ns,18.75
uwbrx_160,period_ns,6.25
uwbrx_160,power_mw,106.968
uwbrx_160,setup_slack_ns,-0.498641
uwbrx_160,synth_cells,34360
uwbrx_160,timed_endpoints,65370
uwbrx_160,wire_length_um,2.5462e+06
uwbrx_eco1,bench_peak_end_ns,110413
uwbrx_eco1,bench_peak_start_ns,30395.5
uwbrx_eco1,bench_sample_msps,499.201
uwbrx_eco1,cell_area_um2,1.0058e+06
uwbrx_eco1,core_area_um2,3.05543e+06
uwbrx_eco1,die_area_um2,6.25e+06
uwbrx_eco1,excepted_endpoints,247
uwbrx_eco1,exceptions,19
uwbrx_eco1,hold_slack_ns,0.050536
uwbrx_eco1,max_delays_ns,22.554
uwbrx_eco1,period_ns,7.518
uwbrx_eco1,power_mw,125.353
uwbrx_eco1,setup_slack_ns,0.716375
uwbrx_eco1,synth_cells,41914
uwbrx_eco1,timed_endpoints,79182
uwbrx_eco1,wire_length_um,2.78331e+06
