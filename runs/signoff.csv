name,figure,value
eq_slice,cell_area_um2,4594.71
eq_slice,core_area_um2,7099.15
eq_slice,die_area_um2,7472.28
eq_slice,excepted_endpoints,0
eq_slice,exceptions,2
eq_slice,hold_slack_ns,0.005011
eq_slice,period_ns,1
eq_slice,power_mw,17.9868
eq_slice,setup_slack_ns,0.011429
eq_slice,synth_cells,28883
eq_slice,timed_endpoints,11522
eq_slice,wire_length_um,165785
mindoro_eq,bench_idle_end_ns,5032.5
mindoro_eq,bench_idle_start_ns,1032.5
mindoro_eq,bench_load_end_ns,4925
mindoro_eq,bench_load_start_ns,1125
mindoro_eq,bench_symbol_rate_gbd,8
mindoro_eq,bench_tap_loop_cycles,12
mindoro_eq,cell_area_um2,8472.48
mindoro_eq,core_area_um2,126522
mindoro_eq,die_area_um2,128106
mindoro_eq,excepted_endpoints,1974
mindoro_eq,exceptions,14
mindoro_eq,hold_slack_ns,0.00688
mindoro_eq,max_delays_ns,1
mindoro_eq,period_ns,1
mindoro_eq,power_mw,248.125
mindoro_eq,setup_slack_ns,0.020134
mindoro_eq,synth_cells,35202
mindoro_eq,timed_endpoints,41437
mindoro_eq,wire_length_um,1.09406e+06
