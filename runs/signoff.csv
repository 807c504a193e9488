name,figure,value
dmt_dsp,bench_idle_end_ns,6046.83
dmt_dsp,bench_idle_start_ns,4045.83
dmt_dsp,bench_lane_bits_per_cycle,4
dmt_dsp,bench_load_end_ns,3031.83
dmt_dsp,bench_load_start_ns,1894.83
dmt_dsp,cell_area_um2,11503.3
dmt_dsp,core_area_um2,207433
dmt_dsp,die_area_um2,207433
dmt_dsp,excepted_endpoints,6798
dmt_dsp,exceptions,29
dmt_dsp,hold_slack_ns,0.01051
dmt_dsp,max_delays_ns,2.0889
dmt_dsp,period_ns,0.8889
dmt_dsp,power_mw,244.987
dmt_dsp,setup_slack_ns,0.077173
dmt_dsp,synth_cells,47772
dmt_dsp,timed_endpoints,99413
dmt_dsp,wire_length_um,540844
dmt_dsp_eco,bench_idle_end_ns,6046.83
dmt_dsp_eco,bench_idle_start_ns,4045.83
dmt_dsp_eco,bench_lane_bits_per_cycle,4
dmt_dsp_eco,bench_load_end_ns,3031.83
dmt_dsp_eco,bench_load_start_ns,1894.83
dmt_dsp_eco,cell_area_um2,10959.6
dmt_dsp_eco,core_area_um2,205633
dmt_dsp_eco,die_area_um2,205633
dmt_dsp_eco,excepted_endpoints,5384
dmt_dsp_eco,exceptions,28
dmt_dsp_eco,hold_slack_ns,0.007214
dmt_dsp_eco,max_delays_ns,2.0889
dmt_dsp_eco,period_ns,0.8889
dmt_dsp_eco,power_mw,245.066
dmt_dsp_eco,setup_slack_ns,0.027226
dmt_dsp_eco,synth_cells,47720
dmt_dsp_eco,timed_endpoints,99071
dmt_dsp_eco,wire_length_um,558218
dmt_lane,bench_idle_end_ns,6046.83
dmt_lane,bench_idle_start_ns,4045.83
dmt_lane,bench_lane_bits_per_cycle,4
dmt_lane,bench_load_end_ns,3031.83
dmt_lane,bench_load_start_ns,1894.83
dmt_lane,cell_area_um2,6654.08
dmt_lane,core_area_um2,11084.3
dmt_lane,die_area_um2,11890
dmt_lane,excepted_endpoints,1158
dmt_lane,exceptions,11
dmt_lane,hold_slack_ns,0.008991
dmt_lane,max_delays_ns,7.6222
dmt_lane,period_ns,0.8889
dmt_lane,power_mw,16.3156
dmt_lane,setup_slack_ns,0.024437
dmt_lane,synth_cells,39508
dmt_lane,timed_endpoints,49266
dmt_lane,wire_length_um,165651
