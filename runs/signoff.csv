name,figure,value
demod_part,bench_window_cycles,3714
demod_part,cell_area_um2,978713
demod_part,core_area_um2,2.59604e+06
demod_part,die_area_um2,2.6156e+06
demod_part,excepted_endpoints,2462
demod_part,exceptions,22
demod_part,hold_slack_ns,0.0994
demod_part,max_delays_ns,48.695
demod_part,period_ns,8.695
demod_part,power_mw,57.1824
demod_part,setup_slack_ns,0.131879
demod_part,synth_cells,46448
demod_part,timed_endpoints,27004
demod_part,wire_length_um,2.53949e+06
demod_part_compact,bench_window_cycles,3714
demod_part_compact,cell_area_um2,970183
demod_part_compact,core_area_um2,2.17752e+06
demod_part_compact,die_area_um2,2.19546e+06
demod_part_compact,excepted_endpoints,2530
demod_part_compact,exceptions,22
demod_part_compact,hold_slack_ns,0.080898
demod_part_compact,max_delays_ns,48.695
demod_part_compact,period_ns,8.695
demod_part_compact,power_mw,54.9925
demod_part_compact,setup_slack_ns,0.179304
demod_part_compact,synth_cells,46448
demod_part_compact,timed_endpoints,27037
demod_part_compact,wire_length_um,2.5313e+06
demod_part_eco,bench_window_cycles,3714
demod_part_eco,cell_area_um2,975371
demod_part_eco,core_area_um2,2.59604e+06
demod_part_eco,die_area_um2,2.6156e+06
demod_part_eco,excepted_endpoints,2528
demod_part_eco,exceptions,22
demod_part_eco,hold_slack_ns,0.081469
demod_part_eco,max_delays_ns,48.695
demod_part_eco,period_ns,8.695
demod_part_eco,power_mw,56.3332
demod_part_eco,setup_slack_ns,0.097466
demod_part_eco,synth_cells,46413
demod_part_eco,timed_endpoints,27036
demod_part_eco,wire_length_um,2.59392e+06
demod_part_grade125,bench_window_cycles,3719
demod_part_grade125,cell_area_um2,1.00013e+06
demod_part_grade125,core_area_um2,2.59604e+06
demod_part_grade125,die_area_um2,2.6156e+06
demod_part_grade125,excepted_endpoints,2574
demod_part_grade125,exceptions,24
demod_part_grade125,hold_slack_ns,0.10241
demod_part_grade125,max_delays_ns,48
demod_part_grade125,period_ns,8
demod_part_grade125,power_mw,64.8352
demod_part_grade125,setup_slack_ns,0.235364
demod_part_grade125,synth_cells,47325
demod_part_grade125,timed_endpoints,27998
demod_part_grade125,wire_length_um,2.65219e+06
neiva_demod,bench_cycles,30235
neiva_demod,bench_window_cycles,3857
neiva_demod,bench_window_interval_cycles,1024
neiva_demod,block_bursts_per_s,112305
neiva_demod,cell_area_um2,127327
neiva_demod,core_area_um2,1.17017e+07
neiva_demod,die_area_um2,1.17424e+07
neiva_demod,excepted_endpoints,2124
neiva_demod,exceptions,22
neiva_demod,hold_slack_ns,0.047874
neiva_demod,max_delays_ns,48.695
neiva_demod,period_ns,8.695
neiva_demod,power_mw,237.623
neiva_demod,setup_slack_ns,0.203062
neiva_demod,synth_cells,3379
neiva_demod,timed_endpoints,6680
neiva_demod,wire_length_um,917053
neiva_demod_compact,bench_cycles,30235
neiva_demod_compact,bench_window_cycles,3857
neiva_demod_compact,bench_window_interval_cycles,1024
neiva_demod_compact,block_bursts_per_s,112305
neiva_demod_compact,cell_area_um2,127721
neiva_demod_compact,core_area_um2,9.92168e+06
neiva_demod_compact,die_area_um2,9.95916e+06
neiva_demod_compact,excepted_endpoints,2190
neiva_demod_compact,exceptions,22
neiva_demod_compact,hold_slack_ns,0.072497
neiva_demod_compact,max_delays_ns,48.695
neiva_demod_compact,period_ns,8.695
neiva_demod_compact,power_mw,228.813
neiva_demod_compact,setup_slack_ns,0.168812
neiva_demod_compact,synth_cells,3388
neiva_demod_compact,timed_endpoints,6712
neiva_demod_compact,wire_length_um,812674
neiva_demod_eco,bench_cycles,30235
neiva_demod_eco,bench_window_cycles,3857
neiva_demod_eco,bench_window_interval_cycles,1024
neiva_demod_eco,block_bursts_per_s,112305
neiva_demod_eco,cell_area_um2,127814
neiva_demod_eco,core_area_um2,1.17017e+07
neiva_demod_eco,die_area_um2,1.17424e+07
neiva_demod_eco,excepted_endpoints,2194
neiva_demod_eco,exceptions,22
neiva_demod_eco,hold_slack_ns,0.054608
neiva_demod_eco,max_delays_ns,48.695
neiva_demod_eco,period_ns,8.695
neiva_demod_eco,power_mw,234.249
neiva_demod_eco,setup_slack_ns,0.247685
neiva_demod_eco,synth_cells,3388
neiva_demod_eco,timed_endpoints,6714
neiva_demod_eco,wire_length_um,919766
neiva_demod_grade125,bench_cycles,30484
neiva_demod_grade125,bench_window_cycles,3863
neiva_demod_grade125,bench_window_interval_cycles,1024
neiva_demod_grade125,block_bursts_per_s,122070
neiva_demod_grade125,cell_area_um2,139244
neiva_demod_grade125,core_area_um2,1.17017e+07
neiva_demod_grade125,die_area_um2,1.17424e+07
neiva_demod_grade125,excepted_endpoints,2204
neiva_demod_grade125,exceptions,22
neiva_demod_grade125,hold_slack_ns,0.068641
neiva_demod_grade125,max_delays_ns,48
neiva_demod_grade125,period_ns,8
neiva_demod_grade125,power_mw,270.895
neiva_demod_grade125,setup_slack_ns,0.091971
neiva_demod_grade125,synth_cells,3582
neiva_demod_grade125,timed_endpoints,7074
neiva_demod_grade125,wire_length_um,939022
