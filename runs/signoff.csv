name,figure,value
pteropod,bench_blob_cycles,8
pteropod,bench_pixel_cycles_milli,1000
pteropod,cell_area_um2,1.13536e+06
pteropod,core_area_um2,3.84175e+06
pteropod,die_area_um2,3.93334e+06
pteropod,excepted_endpoints,660
pteropod,exceptions,46
pteropod,hold_slack_ns,0.059089
pteropod,max_delays_ns,4
pteropod,period_ns,8.51
pteropod,power_mw,53.7057
pteropod,setup_slack_ns,0.903701
pteropod,synth_cells,54676
pteropod,timed_endpoints,59844
pteropod,wire_length_um,3.49725e+06
pteropod_133,bench_blob_cycles,8
pteropod_133,bench_pixel_cycles_milli,1000
pteropod_133,cell_area_um2,1.13536e+06
pteropod_133,core_area_um2,3.84175e+06
pteropod_133,die_area_um2,3.93334e+06
pteropod_133,excepted_endpoints,660
pteropod_133,exceptions,46
pteropod_133,hold_slack_ns,0.059089
pteropod_133,max_delays_ns,4
pteropod_133,period_ns,7.5
pteropod_133,power_mw,57.3048
pteropod_133,setup_slack_ns,0.142554
pteropod_133,synth_cells,54676
pteropod_133,timed_endpoints,59844
pteropod_133,wire_length_um,3.49725e+06
pteropod_compact,bench_blob_cycles,8
pteropod_compact,bench_pixel_cycles_milli,1000
pteropod_compact,cell_area_um2,1.36069e+06
pteropod_compact,core_area_um2,2.99363e+06
pteropod_compact,die_area_um2,3.07441e+06
pteropod_compact,excepted_endpoints,664
pteropod_compact,exceptions,46
pteropod_compact,hold_slack_ns,0.056891
pteropod_compact,max_delays_ns,4
pteropod_compact,period_ns,8.51
pteropod_compact,power_mw,54.7422
pteropod_compact,setup_slack_ns,0.1368
pteropod_compact,synth_cells,62017
pteropod_compact,timed_endpoints,73552
pteropod_compact,wire_length_um,3.83199e+06
pteropod_compact_133,bench_blob_cycles,8
pteropod_compact_133,bench_pixel_cycles_milli,1000
pteropod_compact_133,cell_area_um2,1.36069e+06
pteropod_compact_133,core_area_um2,2.99363e+06
pteropod_compact_133,die_area_um2,3.07441e+06
pteropod_compact_133,excepted_endpoints,664
pteropod_compact_133,exceptions,46
pteropod_compact_133,hold_slack_ns,0.056891
pteropod_compact_133,max_delays_ns,4
pteropod_compact_133,period_ns,7.5
pteropod_compact_133,power_mw,58.4065
pteropod_compact_133,setup_slack_ns,0.09123
pteropod_compact_133,synth_cells,62017
pteropod_compact_133,timed_endpoints,73552
pteropod_compact_133,wire_length_um,3.83199e+06
pteropod_eco,bench_blob_cycles,8
pteropod_eco,bench_pixel_cycles_milli,1000
pteropod_eco,cell_area_um2,1.13536e+06
pteropod_eco,core_area_um2,3.84175e+06
pteropod_eco,die_area_um2,3.93334e+06
pteropod_eco,excepted_endpoints,660
pteropod_eco,exceptions,46
pteropod_eco,hold_slack_ns,0.059089
pteropod_eco,max_delays_ns,4
pteropod_eco,period_ns,8.51
pteropod_eco,power_mw,53.7066
pteropod_eco,setup_slack_ns,0.903601
pteropod_eco,synth_cells,54648
pteropod_eco,timed_endpoints,59844
pteropod_eco,wire_length_um,3.49865e+06
pteropod_eco_133,bench_blob_cycles,8
pteropod_eco_133,bench_pixel_cycles_milli,1000
pteropod_eco_133,cell_area_um2,1.13536e+06
pteropod_eco_133,core_area_um2,3.84175e+06
pteropod_eco_133,die_area_um2,3.93334e+06
pteropod_eco_133,excepted_endpoints,660
pteropod_eco_133,exceptions,46
pteropod_eco_133,hold_slack_ns,0.059089
pteropod_eco_133,max_delays_ns,4
pteropod_eco_133,period_ns,7.5
pteropod_eco_133,power_mw,57.3056
pteropod_eco_133,setup_slack_ns,0.142554
pteropod_eco_133,synth_cells,54648
pteropod_eco_133,timed_endpoints,59844
pteropod_eco_133,wire_length_um,3.49865e+06
