name,figure,value
batis_duc,bench_carrier_cycles_per_sample,18
batis_duc,bench_dac_cycles_per_beat,6
batis_duc,bench_loop_latency_cycles,629
batis_duc,bench_obs_cycles_per_sample,2.25
batis_duc,bench_obs_latency_spread_cycles,0
batis_duc,cell_area_um2,10984.4
batis_duc,core_area_um2,27174.8
batis_duc,die_area_um2,28659.1
batis_duc,excepted_endpoints,730
batis_duc,exceptions,51
batis_duc,hold_slack_ns,0.005716
batis_duc,max_delays_ns,0.9
batis_duc,period_ns,0.9042
batis_duc,power_mw,47.2546
batis_duc,setup_slack_ns,0.046745
batis_duc,synth_cells,63114
batis_duc,timed_endpoints,61687
batis_duc,wire_length_um,374616
batis_duc-1.1,bench_carrier_cycles_per_sample,18
batis_duc-1.1,bench_dac_cycles_per_beat,6
batis_duc-1.1,bench_loop_latency_cycles,629
batis_duc-1.1,bench_obs_cycles_per_sample,2.25
batis_duc-1.1,bench_obs_latency_spread_cycles,0
batis_duc-1.1,cell_area_um2,11608.1
batis_duc-1.1,core_area_um2,27174.8
batis_duc-1.1,die_area_um2,28659.1
batis_duc-1.1,excepted_endpoints,706
batis_duc-1.1,exceptions,39
batis_duc-1.1,hold_slack_ns,0.009732
batis_duc-1.1,max_delays_ns,0.9
batis_duc-1.1,period_ns,0.9042
batis_duc-1.1,power_mw,62.8547
batis_duc-1.1,setup_slack_ns,0.046268
batis_duc-1.1,synth_cells,66685
batis_duc-1.1,timed_endpoints,61385
batis_duc-1.1,wire_length_um,393439
batis_duc-1.3,bench_carrier_cycles_per_sample,18
batis_duc-1.3,bench_dac_cycles_per_beat,6
batis_duc-1.3,bench_loop_latency_cycles,629
batis_duc-1.3,bench_obs_cycles_per_sample,2.25
batis_duc-1.3,bench_obs_latency_spread_cycles,0
batis_duc-1.3,cell_area_um2,10984.4
batis_duc-1.3,core_area_um2,27174.8
batis_duc-1.3,die_area_um2,28659.1
batis_duc-1.3,excepted_endpoints,730
batis_duc-1.3,exceptions,51
batis_duc-1.3,hold_slack_ns,0.005889
batis_duc-1.3,max_delays_ns,0.9
batis_duc-1.3,period_ns,0.9042
batis_duc-1.3,power_mw,47.2547
batis_duc-1.3,setup_slack_ns,0.046745
batis_duc-1.3,synth_cells,63132
batis_duc-1.3,timed_endpoints,61687
batis_duc-1.3,wire_length_um,374858
batis_duc-1.8,bench_carrier_cycles_per_sample,18
batis_duc-1.8,bench_dac_cycles_per_beat,6
batis_duc-1.8,bench_loop_latency_cycles,629
batis_duc-1.8,bench_obs_cycles_per_sample,2.25
batis_duc-1.8,bench_obs_latency_spread_cycles,0
batis_duc-1.8,cell_area_um2,10891.3
batis_duc-1.8,core_area_um2,27174.8
batis_duc-1.8,die_area_um2,28659.1
batis_duc-1.8,excepted_endpoints,730
batis_duc-1.8,exceptions,51
batis_duc-1.8,hold_slack_ns,0.006267
batis_duc-1.8,max_delays_ns,0.9
batis_duc-1.8,period_ns,0.9042
batis_duc-1.8,power_mw,46.9484
batis_duc-1.8,setup_slack_ns,0.031773
batis_duc-1.8,synth_cells,62631
batis_duc-1.8,timed_endpoints,61687
batis_duc-1.8,wire_length_um,368924
batis_duc_2c,bench_carrier_cycles_per_sample,18
batis_duc_2c,bench_dac_cycles_per_beat,6
batis_duc_2c,bench_loop_latency_cycles,647
batis_duc_2c,bench_obs_cycles_per_sample,2.25
batis_duc_2c,bench_obs_latency_spread_cycles,0
batis_duc_2c,cell_area_um2,12578
batis_duc_2c,core_area_um2,28491.9
batis_duc_2c,die_area_um2,30011.8
batis_duc_2c,excepted_endpoints,730
batis_duc_2c,exceptions,51
batis_duc_2c,hold_slack_ns,0.007779
batis_duc_2c,max_delays_ns,0.9
batis_duc_2c,period_ns,0.9042
batis_duc_2c,power_mw,50.4514
batis_duc_2c,setup_slack_ns,0.027911
batis_duc_2c,synth_cells,71127
batis_duc_2c,timed_endpoints,72841
batis_duc_2c,wire_length_um,450201
batis_duc_2c-1.8,bench_carrier_cycles_per_sample,18
batis_duc_2c-1.8,bench_dac_cycles_per_beat,6
batis_duc_2c-1.8,bench_loop_latency_cycles,647
batis_duc_2c-1.8,bench_obs_cycles_per_sample,2.25
batis_duc_2c-1.8,bench_obs_latency_spread_cycles,0
batis_duc_2c-1.8,cell_area_um2,12588.1
batis_duc_2c-1.8,core_area_um2,28491.9
batis_duc_2c-1.8,die_area_um2,30011.8
batis_duc_2c-1.8,excepted_endpoints,730
batis_duc_2c-1.8,exceptions,51
batis_duc_2c-1.8,hold_slack_ns,0.007792
batis_duc_2c-1.8,max_delays_ns,0.9
batis_duc_2c-1.8,period_ns,0.9042
batis_duc_2c-1.8,power_mw,50.9257
batis_duc_2c-1.8,setup_slack_ns,0.034643
batis_duc_2c-1.8,synth_cells,71099
batis_duc_2c-1.8,timed_endpoints,72841
batis_duc_2c-1.8,wire_length_um,453676
batis_duc_3c,bench_carrier_cycles_per_sample,18
batis_duc_3c,bench_dac_cycles_per_beat,6
batis_duc_3c,bench_loop_latency_cycles,647
batis_duc_3c,bench_obs_cycles_per_sample,2.25
batis_duc_3c,bench_obs_latency_spread_cycles,0
batis_duc_3c,cell_area_um2,14690.5
batis_duc_3c,core_area_um2,32717
batis_duc_3c,die_area_um2,34343.7
batis_duc_3c,excepted_endpoints,730
batis_duc_3c,exceptions,51
batis_duc_3c,hold_slack_ns,0.002707
batis_duc_3c,max_delays_ns,0.9
batis_duc_3c,period_ns,0.9042
batis_duc_3c,power_mw,54.608
batis_duc_3c,setup_slack_ns,0.017728
batis_duc_3c,synth_cells,83168
batis_duc_3c,timed_endpoints,83923
batis_duc_3c,wire_length_um,523119
