name,figure,value
rpb,bench_cycles,21150
rpb,bench_drain_permille,986
rpb,bench_land_permille,989
rpb,bench_place_latency_cycles,8
rpb,cell_area_um2,15172.5
rpb,core_area_um2,164358
rpb,die_area_um2,166130
rpb,excepted_endpoints,124
rpb,exceptions,10
rpb,hold_slack_ns,0.009958
rpb,max_delays_ns,1
rpb,period_ns,1
rpb,power_mw,275.08
rpb,setup_slack_ns,0.081004
rpb,synth_cells,73098
rpb,timed_endpoints,102351
rpb,wire_length_um,1.82818e+06
