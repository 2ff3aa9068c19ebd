name,figure,value
sounder,bench_latency_cycles,2132
sounder,bench_symbol_cycles,2048
sounder,cell_area_um2,9202.79
sounder,core_area_um2,27352.1
sounder,die_area_um2,29412.9
sounder,excepted_endpoints,376
sounder,exceptions,11
sounder,hold_slack_ns,0.004878
sounder,max_delays_ns,1
sounder,period_ns,1
sounder,power_mw,57.7036
sounder,setup_slack_ns,0.050215
sounder,synth_cells,49939
sounder,timed_endpoints,49339
sounder,wire_length_um,421631
