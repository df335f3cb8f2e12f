name,figure,value
arakan_rbb,bench_cycles_per_sample,4
arakan_rbb,bench_dropped_samples,0
arakan_rbb,cell_area_um2,535063
arakan_rbb,core_area_um2,6.393e+06
arakan_rbb,die_area_um2,6.47482e+06
arakan_rbb,excepted_endpoints,9520
arakan_rbb,exceptions,11
arakan_rbb,hold_slack_ns,0.063203
arakan_rbb,max_delays_ns,7.8
arakan_rbb,period_ns,7.8125
arakan_rbb,power_mw,138.17
arakan_rbb,setup_slack_ns,0.067017
arakan_rbb,synth_cells,23163
arakan_rbb,timed_endpoints,30341
arakan_rbb,wire_length_um,2.45629e+06
