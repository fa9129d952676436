name,figure,value
pqs_tile,bench_mops,850.3
pqs_tile,cell_area_um2,3647.43
pqs_tile,core_area_um2,7467.88
pqs_tile,die_area_um2,7853.95
pqs_tile,excepted_endpoints,0
pqs_tile,exceptions,2
pqs_tile,hold_slack_ns,0.008692
pqs_tile,period_ns,1.176
pqs_tile,power_mw,4.30817
pqs_tile,setup_slack_ns,0.066073
pqs_tile,synth_cells,16628
pqs_tile,timed_endpoints,24224
pqs_tile,wire_length_um,100173
pqs_tile_1000,bench_mops,1000
pqs_tile_1000,cell_area_um2,3609.07
pqs_tile_1000,core_area_um2,7467.88
pqs_tile_1000,die_area_um2,7853.95
pqs_tile_1000,excepted_endpoints,0
pqs_tile_1000,exceptions,2
pqs_tile_1000,hold_slack_ns,0.009627
pqs_tile_1000,period_ns,1
pqs_tile_1000,power_mw,4.90103
pqs_tile_1000,setup_slack_ns,0.042857
pqs_tile_1000,synth_cells,16723
pqs_tile_1000,timed_endpoints,24224
pqs_tile_1000,wire_length_um,103209
pqs_top,bench_mops,6802.7
pqs_top,bench_mops_random,6801.7
pqs_top,bench_steady_end_ns,8391.9
pqs_top,bench_steady_start_ns,3687.9
pqs_top,cell_area_um2,5669.75
pqs_top,core_area_um2,56598.7
pqs_top,die_area_um2,73604.5
pqs_top,excepted_endpoints,676
pqs_top,exceptions,13
pqs_top,hold_slack_ns,0.009081
pqs_top,max_delays_ns,1.176
pqs_top,period_ns,1.176
pqs_top,power_mw,47.9834
pqs_top,setup_slack_ns,0.064263
pqs_top,synth_cells,25408
pqs_top,timed_endpoints,58603
pqs_top,wire_length_um,430752
pqs_top_1000,bench_mops,8000
pqs_top_1000,bench_mops_random,7999.8
pqs_top_1000,bench_steady_end_ns,7143
pqs_top_1000,bench_steady_start_ns,3143
pqs_top_1000,cell_area_um2,5835.81
pqs_top_1000,core_area_um2,56598.7
pqs_top_1000,die_area_um2,73604.5
pqs_top_1000,excepted_endpoints,676
pqs_top_1000,exceptions,13
pqs_top_1000,hold_slack_ns,0.01079
pqs_top_1000,max_delays_ns,1
pqs_top_1000,period_ns,1
pqs_top_1000,power_mw,55.32
pqs_top_1000,setup_slack_ns,0.017612
pqs_top_1000,synth_cells,25339
pqs_top_1000,timed_endpoints,58609
pqs_top_1000,wire_length_um,456983
pqs_top_eco,bench_mops,6802.7
pqs_top_eco,bench_mops_random,6801.7
pqs_top_eco,bench_steady_end_ns,8391.9
pqs_top_eco,bench_steady_start_ns,3687.9
pqs_top_eco,cell_area_um2,5670.8
pqs_top_eco,core_area_um2,56598.7
pqs_top_eco,die_area_um2,73604.5
pqs_top_eco,excepted_endpoints,676
pqs_top_eco,exceptions,13
pqs_top_eco,hold_slack_ns,0.009144
pqs_top_eco,max_delays_ns,1.176
pqs_top_eco,period_ns,1.176
pqs_top_eco,power_mw,47.9832
pqs_top_eco,setup_slack_ns,0.064307
pqs_top_eco,synth_cells,25238
pqs_top_eco,timed_endpoints,58611
pqs_top_eco,wire_length_um,430784
