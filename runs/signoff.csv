name,figure,value
adccal,bench_frame_cycles,1024
adccal,bench_latency_cycles,5
adccal,cell_area_um2,672453
adccal,core_area_um2,2.88889e+06
adccal,die_area_um2,2.99476e+06
adccal,excepted_endpoints,3334
adccal,exceptions,16
adccal,hold_slack_ns,0.107728
adccal,max_delays_ns,27.2727
adccal,period_ns,7.2727
adccal,power_mw,91.8055
adccal,setup_slack_ns,0.320166
adccal,synth_cells,31751
adccal,timed_endpoints,22452
adccal,wire_length_um,2.56264e+06
adccal_b1,bench_frame_cycles,1024
adccal_b1,bench_latency_cycles,5
adccal_b1,cell_area_um2,672453
adccal_b1,core_area_um2,2.88889e+06
adccal_b1,die_area_um2,2.99476e+06
adccal_b1,excepted_endpoints,3342
adccal_b1,exceptions,16
adccal_b1,hold_slack_ns,0.10787
adccal_b1,max_delays_ns,27.2727
adccal_b1,period_ns,7.2727
adccal_b1,power_mw,91.816
adccal_b1,setup_slack_ns,0.320648
adccal_b1,synth_cells,31752
adccal_b1,timed_endpoints,22480
adccal_b1,wire_length_um,2.57614e+06
adccal_c0,bench_frame_cycles,1024
adccal_c0,bench_latency_cycles,5
adccal_c0,cell_area_um2,663782
adccal_c0,core_area_um2,2.19207e+06
adccal_c0,die_area_um2,2.28441e+06
adccal_c0,excepted_endpoints,3342
adccal_c0,exceptions,16
adccal_c0,hold_slack_ns,0.09408
adccal_c0,max_delays_ns,27.2727
adccal_c0,period_ns,7.2727
adccal_c0,power_mw,93.0307
adccal_c0,setup_slack_ns,0.447537
adccal_c0,synth_cells,31752
adccal_c0,timed_endpoints,22476
adccal_c0,wire_length_um,2.40886e+06
adccal_d0,bench_frame_cycles,1024
adccal_d0,bench_latency_cycles,5
adccal_d0,cell_area_um2,671700
adccal_d0,core_area_um2,2.19207e+06
adccal_d0,die_area_um2,2.28441e+06
adccal_d0,excepted_endpoints,3342
adccal_d0,exceptions,16
adccal_d0,hold_slack_ns,0.083732
adccal_d0,max_delays_ns,33.5227
adccal_d0,period_ns,6.25
adccal_d0,power_mw,107.79
adccal_d0,setup_slack_ns,0.270823
adccal_d0,synth_cells,32374
adccal_d0,timed_endpoints,22476
adccal_d0,wire_length_um,2.5224e+06
