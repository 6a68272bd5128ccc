name,figure,value
imarx_partition,bench_cycles_per_cell,14
imarx_partition,cell_area_um2,580004
imarx_partition,core_area_um2,3.1327e+06
imarx_partition,die_area_um2,3.20829e+06
imarx_partition,excepted_endpoints,0
imarx_partition,exceptions,4
imarx_partition,hold_slack_ns,0.018006
imarx_partition,period_ns,11.625
imarx_partition,power_mw,49.0999
imarx_partition,setup_slack_ns,1.71564
imarx_partition,synth_cells,17120
imarx_partition,timed_endpoints,22664
imarx_partition,wire_length_um,1.67831e+06
