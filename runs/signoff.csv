name,figure,value
pteropod,bench_blob_cycles,8
pteropod,bench_pixel_cycles_milli,1000
pteropod,cell_area_um2,1.11644e+06
pteropod,core_area_um2,3.84175e+06
pteropod,die_area_um2,3.93334e+06
pteropod,excepted_endpoints,648
pteropod,exceptions,42
pteropod,hold_slack_ns,0.047935
pteropod,max_delays_ns,4
pteropod,period_ns,8.51
pteropod,power_mw,51.7156
pteropod,setup_slack_ns,0.872406
pteropod,synth_cells,54288
pteropod,timed_endpoints,59790
pteropod,wire_length_um,3.44285e+06
