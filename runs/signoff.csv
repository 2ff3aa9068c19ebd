name,figure,value
sounder,bench_latency_cycles,2132
sounder,bench_symbol_cycles,2048
sounder,cell_area_um2,9268.99
sounder,core_area_um2,27352.1
sounder,die_area_um2,29412.9
sounder,excepted_endpoints,376
sounder,exceptions,11
sounder,hold_slack_ns,0.005294
sounder,max_delays_ns,1
sounder,period_ns,1
sounder,power_mw,57.9319
sounder,setup_slack_ns,0.057211
sounder,synth_cells,50283
sounder,timed_endpoints,49343
sounder,wire_length_um,420820
