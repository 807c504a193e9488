name,figure,value
dmt_dsp,bench_idle_end_ns,5682.83
dmt_dsp,bench_idle_start_ns,3681.83
dmt_dsp,bench_lane_bits_per_cycle,4
dmt_dsp,bench_load_end_ns,2671.83
dmt_dsp,bench_load_start_ns,1535.83
dmt_dsp,cell_area_um2,9592.62
dmt_dsp,core_area_um2,203997
dmt_dsp,die_area_um2,203997
dmt_dsp,excepted_endpoints,5148
dmt_dsp,exceptions,24
dmt_dsp,hold_slack_ns,0.007981
dmt_dsp,max_delays_ns,2.0889
dmt_dsp,period_ns,0.8889
dmt_dsp,power_mw,238.601
dmt_dsp,setup_slack_ns,0.026878
dmt_dsp,synth_cells,39484
dmt_dsp,timed_endpoints,90398
dmt_dsp,wire_length_um,454591
dmt_lane,bench_idle_end_ns,5682.83
dmt_lane,bench_idle_start_ns,3681.83
dmt_lane,bench_lane_bits_per_cycle,4
dmt_lane,bench_load_end_ns,2671.83
dmt_lane,bench_load_start_ns,1535.83
dmt_lane,cell_area_um2,6611.27
dmt_lane,core_area_um2,11012.1
dmt_lane,die_area_um2,11815.3
dmt_lane,excepted_endpoints,1008
dmt_lane,exceptions,10
dmt_lane,hold_slack_ns,0.008948
dmt_lane,max_delays_ns,7.6222
dmt_lane,period_ns,0.8889
dmt_lane,power_mw,15.9392
dmt_lane,setup_slack_ns,0.029737
dmt_lane,synth_cells,39033
dmt_lane,timed_endpoints,49197
dmt_lane,wire_length_um,164760
