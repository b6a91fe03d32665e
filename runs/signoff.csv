name,figure,value
spc_pixel,bench_cycles_per_event,64
spc_pixel,bench_idle_end_ns,101227
spc_pixel,bench_idle_start_ns,77227
spc_pixel,cell_area_um2,77632
spc_pixel,core_area_um2,158523
spc_pixel,die_area_um2,169946
spc_pixel,excepted_endpoints,0
spc_pixel,exceptions,6
spc_pixel,hold_slack_ns,0.080992
spc_pixel,period_ns,12
spc_pixel,power_mw,4.99188
spc_pixel,setup_slack_ns,0.529591
spc_pixel,synth_cells,4362
spc_pixel,timed_endpoints,10194
spc_pixel,wire_length_um,228135
spc_pixel_100,bench_cycles_per_event,64
spc_pixel_100,bench_idle_end_ns,84426
spc_pixel_100,bench_idle_start_ns,64426
spc_pixel_100,cell_area_um2,85276.8
spc_pixel_100,core_area_um2,175085
spc_pixel_100,die_area_um2,186701
spc_pixel_100,excepted_endpoints,0
spc_pixel_100,exceptions,6
spc_pixel_100,hold_slack_ns,0.079443
spc_pixel_100,period_ns,10
spc_pixel_100,power_mw,6.18913
spc_pixel_100,setup_slack_ns,0.300019
spc_pixel_100,synth_cells,5030
spc_pixel_100,timed_endpoints,11235
spc_pixel_100,wire_length_um,289466
spc_pixel_eco,bench_cycles_per_event,64
spc_pixel_eco,bench_idle_end_ns,101275
spc_pixel_eco,bench_idle_start_ns,77275
spc_pixel_eco,cell_area_um2,87239.9
spc_pixel_eco,core_area_um2,158523
spc_pixel_eco,die_area_um2,169946
spc_pixel_eco,excepted_endpoints,0
spc_pixel_eco,exceptions,6
spc_pixel_eco,hold_slack_ns,0.09531
spc_pixel_eco,period_ns,12
spc_pixel_eco,power_mw,5.5451
spc_pixel_eco,setup_slack_ns,0.459636
spc_pixel_eco,synth_cells,4955
spc_pixel_eco,timed_endpoints,11241
spc_pixel_eco,wire_length_um,426026
spc_top,bench_cycles_per_event,64
spc_top,bench_idle_end_ns,273974
spc_top,bench_idle_start_ns,249974
spc_top,bench_load_end_ns,249950
spc_top,bench_load_start_ns,164423
spc_top,cell_area_um2,602225
spc_top,core_area_um2,4.80016e+06
spc_top,die_area_um2,4.9152e+06
spc_top,die_aspect,3
spc_top,excepted_endpoints,8266
spc_top,exceptions,12
spc_top,hold_slack_ns,0.054284
spc_top,max_delays_ns,40
spc_top,period_ns,12
spc_top,power_mw,74.2712
spc_top,setup_slack_ns,1.32939
spc_top,synth_cells,22370
spc_top,timed_endpoints,84461
spc_top,wire_length_um,3.43794e+06
spc_top_100,bench_cycles_per_event,64
spc_top_100,bench_idle_end_ns,267082
spc_top_100,bench_idle_start_ns,247082
spc_top_100,bench_load_end_ns,243672
spc_top_100,bench_load_start_ns,172423
spc_top_100,cell_area_um2,623761
spc_top_100,core_area_um2,4.80016e+06
spc_top_100,die_area_um2,4.9152e+06
spc_top_100,die_aspect,3
spc_top_100,excepted_endpoints,8274
spc_top_100,exceptions,12
spc_top_100,hold_slack_ns,0.103769
spc_top_100,max_delays_ns,50
spc_top_100,period_ns,10
spc_top_100,power_mw,88.3633
spc_top_100,setup_slack_ns,0.224817
spc_top_100,synth_cells,22326
spc_top_100,timed_endpoints,84736
spc_top_100,wire_length_um,3.46699e+06
spc_top_eco,bench_cycles_per_event,64
spc_top_eco,bench_idle_end_ns,287210
spc_top_eco,bench_idle_start_ns,263210
spc_top_eco,bench_load_end_ns,259226
spc_top_eco,bench_load_start_ns,173703
spc_top_eco,cell_area_um2,602225
spc_top_eco,core_area_um2,4.80016e+06
spc_top_eco,die_area_um2,4.9152e+06
spc_top_eco,die_aspect,3
spc_top_eco,excepted_endpoints,8266
spc_top_eco,exceptions,12
spc_top_eco,hold_slack_ns,0.006923
spc_top_eco,max_delays_ns,40
spc_top_eco,period_ns,12
spc_top_eco,power_mw,75.9792
spc_top_eco,setup_slack_ns,0.363246
spc_top_eco,synth_cells,22370
spc_top_eco,timed_endpoints,84725
spc_top_eco,wire_length_um,3.43794e+06
spc_top_metal,bench_cycles_per_event,64
spc_top_metal,bench_idle_end_ns,287210
spc_top_metal,bench_idle_start_ns,263210
spc_top_metal,bench_load_end_ns,259226
spc_top_metal,bench_load_start_ns,173703
spc_top_metal,cell_area_um2,602225
spc_top_metal,core_area_um2,4.80016e+06
spc_top_metal,die_area_um2,4.9152e+06
spc_top_metal,die_aspect,3
spc_top_metal,excepted_endpoints,8270
spc_top_metal,exceptions,12
spc_top_metal,hold_slack_ns,0.007042
spc_top_metal,max_delays_ns,40
spc_top_metal,period_ns,12
spc_top_metal,power_mw,75.9885
spc_top_metal,setup_slack_ns,0.363364
spc_top_metal,synth_cells,22240
spc_top_metal,timed_endpoints,84731
spc_top_metal,wire_length_um,3.44084e+06
