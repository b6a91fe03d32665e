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
spc_pixel_100,cell_area_um2,81634.5
spc_pixel_100,core_area_um2,170353
spc_pixel_100,die_area_um2,181914
spc_pixel_100,excepted_endpoints,0
spc_pixel_100,exceptions,6
spc_pixel_100,hold_slack_ns,0.109519
spc_pixel_100,period_ns,10
spc_pixel_100,power_mw,6.03843
spc_pixel_100,setup_slack_ns,0.177402
spc_pixel_100,synth_cells,4713
spc_pixel_100,timed_endpoints,10815
spc_pixel_100,wire_length_um,278362
spc_pixel_eco,bench_cycles_per_event,64
spc_pixel_eco,bench_idle_end_ns,101275
spc_pixel_eco,bench_idle_start_ns,77275
spc_pixel_eco,cell_area_um2,82967.1
spc_pixel_eco,core_area_um2,158523
spc_pixel_eco,die_area_um2,169946
spc_pixel_eco,excepted_endpoints,0
spc_pixel_eco,exceptions,6
spc_pixel_eco,hold_slack_ns,0.094849
spc_pixel_eco,period_ns,12
spc_pixel_eco,power_mw,5.32199
spc_pixel_eco,setup_slack_ns,0.516096
spc_pixel_eco,synth_cells,4654
spc_pixel_eco,timed_endpoints,10818
spc_pixel_eco,wire_length_um,329654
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
spc_top_100,cell_area_um2,608535
spc_top_100,core_area_um2,4.80016e+06
spc_top_100,die_area_um2,4.9152e+06
spc_top_100,die_aspect,3
spc_top_100,excepted_endpoints,8270
spc_top_100,exceptions,12
spc_top_100,hold_slack_ns,0.071083
spc_top_100,max_delays_ns,50
spc_top_100,period_ns,10
spc_top_100,power_mw,87.4576
spc_top_100,setup_slack_ns,0.376143
spc_top_100,synth_cells,22330
spc_top_100,timed_endpoints,84734
spc_top_100,wire_length_um,3.46686e+06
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
spc_top_eco,hold_slack_ns,0.010545
spc_top_eco,max_delays_ns,40
spc_top_eco,period_ns,12
spc_top_eco,power_mw,75.0793
spc_top_eco,setup_slack_ns,1.03483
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
spc_top_metal,hold_slack_ns,0.010644
spc_top_metal,max_delays_ns,40
spc_top_metal,period_ns,12
spc_top_metal,power_mw,75.0891
spc_top_metal,setup_slack_ns,-0.62704
spc_top_metal,synth_cells,22241
spc_top_metal,timed_endpoints,84731
spc_top_metal,wire_length_um,3.44194e+06
