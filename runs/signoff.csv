name,figure,value
eq_slice,aim_cell_area_um2,4546.9
eq_slice,aim_power_mw,17.2307
eq_slice,cell_area_um2,4546.9
eq_slice,core_area_um2,7099.15
eq_slice,die_area_um2,7472.28
eq_slice,excepted_endpoints,0
eq_slice,exceptions,3
eq_slice,hold_slack_ns,0.007448
eq_slice,period_ns,1
eq_slice,power_mw,17.2307
eq_slice,setup_slack_ns,0.012197
eq_slice,synth_cells,28883
eq_slice,timed_endpoints,17283
eq_slice,wire_length_um,162157
mindoro_eq,aim_cell_area_um2,7003.5
mindoro_eq,aim_power_mw,237.631
mindoro_eq,bench_idle_end_ns,5032.5
mindoro_eq,bench_idle_start_ns,1032.5
mindoro_eq,bench_load_end_ns,4925
mindoro_eq,bench_load_start_ns,1125
mindoro_eq,bench_symbol_rate_gbd,8
mindoro_eq,bench_tap_loop_cycles,12
mindoro_eq,cell_area_um2,7003.5
mindoro_eq,core_area_um2,126522
mindoro_eq,die_area_um2,128106
mindoro_eq,excepted_endpoints,1974
mindoro_eq,exceptions,16
mindoro_eq,hold_slack_ns,0.005866
mindoro_eq,max_delays_ns,1
mindoro_eq,period_ns,1
mindoro_eq,power_mw,237.631
mindoro_eq,setup_slack_ns,0.028358
mindoro_eq,synth_cells,35779
mindoro_eq,timed_endpoints,62198
mindoro_eq,wire_length_um,1.072e+06
mindoro_eq-1_1,bench_idle_end_ns,5032.5
mindoro_eq-1_1,bench_idle_start_ns,1032.5
mindoro_eq-1_1,bench_load_end_ns,4925
mindoro_eq-1_1,bench_load_start_ns,1125
mindoro_eq-1_1,bench_symbol_rate_gbd,8
mindoro_eq-1_1,bench_tap_loop_cycles,12
mindoro_eq-1_1,cell_area_um2,8483.24
mindoro_eq-1_1,core_area_um2,126522
mindoro_eq-1_1,die_area_um2,128106
mindoro_eq-1_1,excepted_endpoints,1974
mindoro_eq-1_1,exceptions,16
mindoro_eq-1_1,hold_slack_ns,0.006879
mindoro_eq-1_1,max_delays_ns,1
mindoro_eq-1_1,period_ns,1
mindoro_eq-1_1,power_mw,248.141
mindoro_eq-1_1,setup_slack_ns,0.023704
mindoro_eq-1_1,synth_cells,35620
mindoro_eq-1_1,timed_endpoints,62198
mindoro_eq-1_1,wire_length_um,1.09484e+06
mindoro_eq-1_3,bench_idle_end_ns,5032.5
mindoro_eq-1_3,bench_idle_start_ns,1032.5
mindoro_eq-1_3,bench_load_end_ns,4925
mindoro_eq-1_3,bench_load_start_ns,1125
mindoro_eq-1_3,bench_symbol_rate_gbd,8
mindoro_eq-1_3,bench_tap_loop_cycles,12
mindoro_eq-1_3,cell_area_um2,7003.5
mindoro_eq-1_3,core_area_um2,126522
mindoro_eq-1_3,die_area_um2,128106
mindoro_eq-1_3,excepted_endpoints,1978
mindoro_eq-1_3,exceptions,16
mindoro_eq-1_3,hold_slack_ns,0.005865
mindoro_eq-1_3,max_delays_ns,1
mindoro_eq-1_3,period_ns,1
mindoro_eq-1_3,power_mw,237.635
mindoro_eq-1_3,setup_slack_ns,0.028358
mindoro_eq-1_3,synth_cells,34942
mindoro_eq-1_3,timed_endpoints,62210
mindoro_eq-1_3,wire_length_um,1.07261e+06
mindoro_eq-1_4,bench_idle_end_ns,5032.5
mindoro_eq-1_4,bench_idle_start_ns,1032.5
mindoro_eq-1_4,bench_load_end_ns,4925
mindoro_eq-1_4,bench_load_start_ns,1125
mindoro_eq-1_4,bench_symbol_rate_gbd,8
mindoro_eq-1_4,bench_tap_loop_cycles,12
mindoro_eq-1_4,cell_area_um2,7003.5
mindoro_eq-1_4,core_area_um2,126522
mindoro_eq-1_4,die_area_um2,128106
mindoro_eq-1_4,excepted_endpoints,1978
mindoro_eq-1_4,exceptions,16
mindoro_eq-1_4,hold_slack_ns,0.005865
mindoro_eq-1_4,max_delays_ns,1
mindoro_eq-1_4,period_ns,1
mindoro_eq-1_4,power_mw,237.635
mindoro_eq-1_4,setup_slack_ns,0.028186
mindoro_eq-1_4,synth_cells,35215
mindoro_eq-1_4,timed_endpoints,62210
mindoro_eq-1_4,wire_length_um,1.07274e+06
