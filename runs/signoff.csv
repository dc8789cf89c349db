name,figure,value
pteropod,bench_blob_cycles,8
pteropod,bench_pixel_cycles_milli,1000
pteropod,cell_area_um2,1.13704e+06
pteropod,core_area_um2,3.84175e+06
pteropod,die_area_um2,3.93334e+06
pteropod,excepted_endpoints,660
pteropod,exceptions,46
pteropod,hold_slack_ns,0.024911
pteropod,max_delays_ns,4
pteropod,period_ns,8.51
pteropod,power_mw,53.4912
pteropod,setup_slack_ns,0.904797
pteropod,synth_cells,54207
pteropod,timed_endpoints,59844
pteropod,wire_length_um,3.4312e+06
pteropod_eco,bench_blob_cycles,8
pteropod_eco,bench_pixel_cycles_milli,1000
pteropod_eco,cell_area_um2,1.11706e+06
pteropod_eco,core_area_um2,3.84175e+06
pteropod_eco,die_area_um2,3.93334e+06
pteropod_eco,excepted_endpoints,660
pteropod_eco,exceptions,46
pteropod_eco,hold_slack_ns,0.047935
pteropod_eco,max_delays_ns,4
pteropod_eco,period_ns,8.51
pteropod_eco,power_mw,51.7932
pteropod_eco,setup_slack_ns,0.872406
pteropod_eco,synth_cells,54207
pteropod_eco,timed_endpoints,59844
pteropod_eco,wire_length_um,3.45133e+06
