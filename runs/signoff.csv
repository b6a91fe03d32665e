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
spc_top,cell_area_um2,616401
spc_top,core_area_um2,4.80016e+06
spc_top,die_area_um2,4.9152e+06
spc_top,die_aspect,3
spc_top,excepted_endpoints,8266
spc_top,exceptions,12
spc_top,hold_slack_ns,0.055535
spc_top,max_delays_ns,40
spc_top,period_ns,12
spc_top,power_mw,74.6103
spc_top,setup_slack_ns,1.43907
spc_top,synth_cells,22370
spc_top,timed_endpoints,84461
spc_top,wire_length_um,3.41091e+06
spc_top_eco,bench_cycles_per_event,64
spc_top_eco,bench_idle_end_ns,287210
spc_top_eco,bench_idle_start_ns,263210
spc_top_eco,bench_load_end_ns,259226
spc_top_eco,bench_load_start_ns,173703
spc_top_eco,cell_area_um2,616401
spc_top_eco,core_area_um2,4.80016e+06
spc_top_eco,die_area_um2,4.9152e+06
spc_top_eco,die_aspect,3
spc_top_eco,excepted_endpoints,8266
spc_top_eco,exceptions,12
spc_top_eco,hold_slack_ns,0.055535
spc_top_eco,max_delays_ns,40
spc_top_eco,period_ns,12
spc_top_eco,power_mw,75.4098
spc_top_eco,setup_slack_ns,1.43907
spc_top_eco,synth_cells,22370
spc_top_eco,timed_endpoints,84725
spc_top_eco,wire_length_um,3.41091e+06
spc_top_metal,bench_cycles_per_event,64
spc_top_metal,bench_idle_end_ns,287210
spc_top_metal,bench_idle_start_ns,263210
spc_top_metal,bench_load_end_ns,259226
spc_top_metal,bench_load_start_ns,173703
spc_top_metal,cell_area_um2,616401
spc_top_metal,core_area_um2,4.80016e+06
spc_top_metal,die_area_um2,4.9152e+06
spc_top_metal,die_aspect,3
spc_top_metal,excepted_endpoints,8270
spc_top_metal,exceptions,12
spc_top_metal,hold_slack_ns,0.055535
spc_top_metal,max_delays_ns,40
spc_top_metal,period_ns,12
spc_top_metal,power_mw,75.4177
spc_top_metal,setup_slack_ns,1.0665
spc_top_metal,synth_cells,22241
spc_top_metal,timed_endpoints,84728
spc_top_metal,wire_length_um,3.4139e+06
