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
