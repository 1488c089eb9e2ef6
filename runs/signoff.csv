name,figure,value
kdf,bench_mpairs_per_s,137.3
kdf,cell_area_um2,687817
kdf,core_area_um2,3.18243e+06
kdf,die_area_um2,3.26037e+06
kdf,excepted_endpoints,3474
kdf,exceptions,16
kdf,hold_slack_ns,0.067415
kdf,max_delays_ns,7.27
kdf,period_ns,7.27
kdf,power_mw,51.354
kdf,setup_slack_ns,0.565027
kdf,synth_cells,31981
kdf,timed_endpoints,23085
kdf,wire_length_um,3.31445e+06
kdf150,bench_mpairs_per_s,149.7
kdf150,cell_area_um2,650655
kdf150,core_area_um2,3.18243e+06
kdf150,die_area_um2,3.26037e+06
kdf150,excepted_endpoints,3480
kdf150,exceptions,16
kdf150,hold_slack_ns,0.097297
kdf150,max_delays_ns,6.667
kdf150,period_ns,6.667
kdf150,power_mw,37.7039
kdf150,setup_slack_ns,0.134075
kdf150,synth_cells,28854
kdf150,timed_endpoints,23141
kdf150,wire_length_um,2.94433e+06
kdf150_eco,bench_mpairs_per_s,149.7
kdf150_eco,cell_area_um2,650655
kdf150_eco,core_area_um2,3.18243e+06
kdf150_eco,die_area_um2,3.26037e+06
kdf150_eco,eco_cells_changed,0
kdf150_eco,excepted_endpoints,3480
kdf150_eco,exceptions,16
kdf150_eco,hold_slack_ns,0.097297
kdf150_eco,max_delays_ns,6.667
kdf150_eco,period_ns,6.667
kdf150_eco,power_mw,37.7048
kdf150_eco,setup_slack_ns,0.134075
kdf150_eco,synth_cells,28854
kdf150_eco,timed_endpoints,23141
kdf150_eco,wire_length_um,2.95622e+06
kdf2,bench_mpairs_per_s,137.3
kdf2,cell_area_um2,650210
kdf2,core_area_um2,3.18243e+06
kdf2,die_area_um2,3.26037e+06
kdf2,excepted_endpoints,3480
kdf2,exceptions,16
kdf2,hold_slack_ns,0.096875
kdf2,max_delays_ns,7.27
kdf2,period_ns,7.27
kdf2,power_mw,34.5581
kdf2,setup_slack_ns,0.53836
kdf2,synth_cells,28854
kdf2,timed_endpoints,23141
kdf2,wire_length_um,2.94404e+06
kdf2_eco,bench_mpairs_per_s,137.3
kdf2_eco,cell_area_um2,650210
kdf2_eco,core_area_um2,3.18243e+06
kdf2_eco,die_area_um2,3.26037e+06
kdf2_eco,eco_cells_changed,0
kdf2_eco,excepted_endpoints,3480
kdf2_eco,exceptions,16
kdf2_eco,hold_slack_ns,0.096875
kdf2_eco,max_delays_ns,7.27
kdf2_eco,period_ns,7.27
kdf2_eco,power_mw,34.5589
kdf2_eco,setup_slack_ns,0.53836
kdf2_eco,synth_cells,28854
kdf2_eco,timed_endpoints,23141
kdf2_eco,wire_length_um,2.95595e+06
kdf_eco,bench_mpairs_per_s,137.3
kdf_eco,cell_area_um2,687817
kdf_eco,core_area_um2,3.18243e+06
kdf_eco,die_area_um2,3.26037e+06
kdf_eco,eco_cells_changed,0
kdf_eco,excepted_endpoints,3474
kdf_eco,exceptions,16
kdf_eco,hold_slack_ns,0.067415
kdf_eco,max_delays_ns,7.27
kdf_eco,period_ns,7.27
kdf_eco,power_mw,51.356
kdf_eco,setup_slack_ns,0.565027
kdf_eco,synth_cells,31981
kdf_eco,timed_endpoints,23085
kdf_eco,wire_length_um,3.32742e+06
kdf_eco_fix,bench_mpairs_per_s,137.3
kdf_eco_fix,cell_area_um2,687817
kdf_eco_fix,core_area_um2,3.18243e+06
kdf_eco_fix,die_area_um2,3.26037e+06
kdf_eco_fix,excepted_endpoints,3474
kdf_eco_fix,exceptions,16
kdf_eco_fix,hold_slack_ns,0.067414
kdf_eco_fix,max_delays_ns,7.27
kdf_eco_fix,period_ns,7.27
kdf_eco_fix,power_mw,51.5158
kdf_eco_fix,setup_slack_ns,0.565027
kdf_eco_fix,synth_cells,31931
kdf_eco_fix,timed_endpoints,23085
kdf_eco_fix,wire_length_um,3.33431e+06
kdf_fix,bench_mpairs_per_s,137.3
kdf_fix,cell_area_um2,687817
kdf_fix,core_area_um2,3.18243e+06
kdf_fix,die_area_um2,3.26037e+06
kdf_fix,excepted_endpoints,3474
kdf_fix,exceptions,16
kdf_fix,hold_slack_ns,0.067414
kdf_fix,max_delays_ns,7.27
kdf_fix,period_ns,7.27
kdf_fix,power_mw,51.5139
kdf_fix,setup_slack_ns,0.565027
kdf_fix,synth_cells,31931
kdf_fix,timed_endpoints,23085
kdf_fix,wire_length_um,3.32134e+06
