name,figure,value
adccal,bench_frame_cycles,1024
adccal,bench_latency_cycles,5
adccal,cell_area_um2,667746
adccal,core_area_um2,2.88889e+06
adccal,die_area_um2,2.99476e+06
adccal,excepted_endpoints,3334
adccal,exceptions,16
adccal,hold_slack_ns,0.080837
adccal,max_delays_ns,27.2727
adccal,period_ns,7.2727
adccal,power_mw,91.6073
adccal,setup_slack_ns,0.506772
adccal,synth_cells,31544
adccal,timed_endpoints,22460
adccal,wire_length_um,2.46315e+06
