name,figure,value
sounder,bench_latency_cycles,2132
sounder,bench_symbol_cycles,2048
sounder,cell_area_um2,9281.06
sounder,core_area_um2,27352.1
sounder,die_area_um2,29412.9
sounder,excepted_endpoints,376
sounder,exceptions,11
sounder,hold_slack_ns,0.000395
sounder,max_delays_ns,1
sounder,period_ns,1
sounder,power_mw,58.079
sounder,setup_slack_ns,0.060338
sounder,synth_cells,50283
sounder,timed_endpoints,49343
sounder,wire_length_um,423359
