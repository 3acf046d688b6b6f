name,figure,value
uwbrx,bench_peak_end_ns,110413
uwbrx,bench_peak_start_ns,30395.5
uwbrx,bench_sample_msps,499.201
uwbrx,cell_area_um2,1.0058e+06
uwbrx,core_area_um2,3.05543e+06
uwbrx,die_area_um2,6.25e+06
uwbrx,excepted_endpoints,247
uwbrx,exceptions,19
uwbrx,hold_slack_ns,0.050536
uwbrx,max_delays_ns,22.554
uwbrx,period_ns,7.518
uwbrx,power_mw,125.352
uwbrx,setup_slack_ns,0.874577
uwbrx,synth_cells,41989
uwbrx,timed_endpoints,79182
uwbrx,wire_length_um,2.78193e+06
