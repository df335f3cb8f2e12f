name,figure,value
arakan_rbb,bench_cycles_per_sample,4
arakan_rbb,bench_dropped_samples,0
arakan_rbb,cell_area_um2,597720
arakan_rbb,core_area_um2,5.65849e+06
arakan_rbb,die_area_um2,5.73548e+06
arakan_rbb,excepted_endpoints,9582
arakan_rbb,exceptions,10
arakan_rbb,hold_slack_ns,0.165373
arakan_rbb,max_delays_ns,7.8
arakan_rbb,period_ns,7.8125
arakan_rbb,power_mw,86.6771
arakan_rbb,setup_slack_ns,0.373571
arakan_rbb,synth_cells,23370
arakan_rbb,timed_endpoints,30551
arakan_rbb,wire_length_um,2.54706e+06
arakan_rbb_eco,bench_cycles_per_sample,4
arakan_rbb_eco,bench_dropped_samples,0
arakan_rbb_eco,cell_area_um2,542611
arakan_rbb_eco,core_area_um2,6.393e+06
arakan_rbb_eco,die_area_um2,6.47482e+06
arakan_rbb_eco,excepted_endpoints,9580
arakan_rbb_eco,exceptions,10
arakan_rbb_eco,hold_slack_ns,0.061041
arakan_rbb_eco,max_delays_ns,7.8
arakan_rbb_eco,period_ns,7.8125
arakan_rbb_eco,power_mw,139.871
arakan_rbb_eco,setup_slack_ns,0.192482
arakan_rbb_eco,synth_cells,23445
arakan_rbb_eco,timed_endpoints,30545
arakan_rbb_eco,wire_length_um,2.68436e+06
rx_port,bench_cycles,29536
rx_port,bench_cycles_per_sample,4
rx_port,bench_dropped_samples,0
rx_port,cell_area_um2,486927
rx_port,core_area_um2,853900
rx_port,die_area_um2,885253
rx_port,excepted_endpoints,7980
rx_port,exceptions,10
rx_port,hold_slack_ns,0.104136
rx_port,max_delays_ns,7.8
rx_port,period_ns,7.8125
rx_port,power_mw,13.5536
rx_port,setup_slack_ns,0.466182
rx_port,synth_cells,26438
rx_port,timed_endpoints,23594
rx_port,wire_length_um,1.36087e+06
