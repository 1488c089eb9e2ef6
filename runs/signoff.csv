name,figure,value
kdf,bench_mpairs_per_s,270.7
kdf,cell_area_um2,899843
kdf,core_area_um2,3.67052e+06
kdf,die_area_um2,3.75419e+06
kdf,excepted_endpoints,3488
kdf,exceptions,16
kdf,hold_slack_ns,0.093119
kdf,max_delays_ns,7.27
kdf,period_ns,7.27
kdf,power_mw,71.8659
kdf,setup_slack_ns,0.257265
kdf,synth_cells,48666
kdf,timed_endpoints,29315
kdf,wire_length_um,4.48398e+06
