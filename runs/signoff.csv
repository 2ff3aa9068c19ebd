name,figure,value
sounder,bench_latency_cycles,2136
sounder,bench_symbol_cycles,2048
sounder,cell_area_um2,9442.68
sounder,core_area_um2,27352.1
sounder,die_area_um2,29412.9
sounder,excepted_endpoints,376
sounder,exceptions,11
sounder,hold_slack_ns,0.001966
sounder,max_delays_ns,1
sounder,period_ns,1
sounder,power_mw,56.2979
sounder,setup_slack_ns,-0.000855
sounder,synth_cells,51048
sounder,timed_endpoints,51603
sounder,wire_length_um,430941
