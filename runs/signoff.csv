name,figure,value
demod_part,bench_window_cycles,3714
demod_part,cell_area_um2,980547
demod_part,core_area_um2,2.59604e+06
demod_part,die_area_um2,2.6156e+06
demod_part,excepted_endpoints,2472
demod_part,exceptions,22
demod_part,hold_slack_ns,0.106968
demod_part,max_delays_ns,48.695
demod_part,period_ns,8.695
demod_part,power_mw,57.8911
demod_part,setup_slack_ns,0.056669
demod_part,synth_cells,46448
demod_part,timed_endpoints,27009
demod_part,wire_length_um,2.90495e+06
demod_part_compact,bench_window_cycles,3714
demod_part_compact,cell_area_um2,967391
demod_part_compact,core_area_um2,2.17752e+06
demod_part_compact,die_area_um2,2.19546e+06
demod_part_compact,excepted_endpoints,2520
demod_part_compact,exceptions,22
demod_part_compact,hold_slack_ns,0.083162
demod_part_compact,max_delays_ns,48.695
demod_part_compact,period_ns,8.695
demod_part_compact,power_mw,55.1247
demod_part_compact,setup_slack_ns,0.134836
demod_part_compact,synth_cells,46471
demod_part_compact,timed_endpoints,27026
demod_part_compact,wire_length_um,2.53072e+06
demod_part_eco,bench_window_cycles,3714
demod_part_eco,cell_area_um2,980846
demod_part_eco,core_area_um2,2.59604e+06
demod_part_eco,die_area_um2,2.6156e+06
demod_part_eco,excepted_endpoints,2526
demod_part_eco,exceptions,22
demod_part_eco,hold_slack_ns,0.106968
demod_part_eco,max_delays_ns,48.695
demod_part_eco,period_ns,8.695
demod_part_eco,power_mw,57.9023
demod_part_eco,setup_slack_ns,0.056097
demod_part_eco,synth_cells,46458
demod_part_eco,timed_endpoints,27029
demod_part_eco,wire_length_um,2.90596e+06
demod_part_grade125,bench_window_cycles,3719
demod_part_grade125,cell_area_um2,989911
demod_part_grade125,core_area_um2,2.59604e+06
demod_part_grade125,die_area_um2,2.6156e+06
demod_part_grade125,excepted_endpoints,2562
demod_part_grade125,exceptions,24
demod_part_grade125,hold_slack_ns,0.088552
demod_part_grade125,max_delays_ns,48
demod_part_grade125,period_ns,8
demod_part_grade125,power_mw,63.0924
demod_part_grade125,setup_slack_ns,0.17191
demod_part_grade125,synth_cells,47408
demod_part_grade125,timed_endpoints,27986
demod_part_grade125,wire_length_um,2.65265e+06
neiva_demod,bench_cycles,30235
neiva_demod,bench_window_cycles,3857
neiva_demod,bench_window_interval_cycles,1024
neiva_demod,block_bursts_per_s,112305
neiva_demod,cell_area_um2,127316
neiva_demod,core_area_um2,1.17017e+07
neiva_demod,die_area_um2,1.17424e+07
neiva_demod,excepted_endpoints,2124
neiva_demod,exceptions,22
neiva_demod,hold_slack_ns,0.065739
neiva_demod,max_delays_ns,48.695
neiva_demod,period_ns,8.695
neiva_demod,power_mw,240.452
neiva_demod,setup_slack_ns,0.202833
neiva_demod,synth_cells,3379
neiva_demod,timed_endpoints,6680
neiva_demod,wire_length_um,914690
neiva_demod_compact,bench_cycles,30235
neiva_demod_compact,bench_window_cycles,3857
neiva_demod_compact,bench_window_interval_cycles,1024
neiva_demod_compact,block_bursts_per_s,112305
neiva_demod_compact,cell_area_um2,127647
neiva_demod_compact,core_area_um2,9.92168e+06
neiva_demod_compact,die_area_um2,9.95916e+06
neiva_demod_compact,excepted_endpoints,2178
neiva_demod_compact,exceptions,22
neiva_demod_compact,hold_slack_ns,0.078137
neiva_demod_compact,max_delays_ns,48.695
neiva_demod_compact,period_ns,8.695
neiva_demod_compact,power_mw,229.324
neiva_demod_compact,setup_slack_ns,0.120142
neiva_demod_compact,synth_cells,3381
neiva_demod_compact,timed_endpoints,6700
neiva_demod_compact,wire_length_um,809682
neiva_demod_eco,bench_cycles,30235
neiva_demod_eco,bench_window_cycles,3857
neiva_demod_eco,bench_window_interval_cycles,1024
neiva_demod_eco,block_bursts_per_s,112305
neiva_demod_eco,cell_area_um2,127630
neiva_demod_eco,core_area_um2,1.17017e+07
neiva_demod_eco,die_area_um2,1.17424e+07
neiva_demod_eco,excepted_endpoints,2178
neiva_demod_eco,exceptions,22
neiva_demod_eco,hold_slack_ns,0.065415
neiva_demod_eco,max_delays_ns,48.695
neiva_demod_eco,period_ns,8.695
neiva_demod_eco,power_mw,240.52
neiva_demod_eco,setup_slack_ns,0.202631
neiva_demod_eco,synth_cells,3389
neiva_demod_eco,timed_endpoints,6700
neiva_demod_eco,wire_length_um,916597
neiva_demod_grade125,bench_cycles,30484
neiva_demod_grade125,bench_window_cycles,3863
neiva_demod_grade125,bench_window_interval_cycles,1024
neiva_demod_grade125,block_bursts_per_s,122070
neiva_demod_grade125,cell_area_um2,140502
neiva_demod_grade125,core_area_um2,1.17017e+07
neiva_demod_grade125,die_area_um2,1.17424e+07
neiva_demod_grade125,excepted_endpoints,2192
neiva_demod_grade125,exceptions,22
neiva_demod_grade125,hold_slack_ns,0.083977
neiva_demod_grade125,max_delays_ns,48
neiva_demod_grade125,period_ns,8
neiva_demod_grade125,power_mw,264.567
neiva_demod_grade125,setup_slack_ns,0.40342
neiva_demod_grade125,synth_cells,3584
neiva_demod_grade125,timed_endpoints,7062
neiva_demod_grade125,wire_length_um,934012
