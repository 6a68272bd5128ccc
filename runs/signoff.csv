name,figure,value
imarx,bench_cycles_per_cell,14
imarx,cell_area_um2,795725
imarx,core_area_um2,2.04841e+07
imarx,die_area_um2,2.04957e+07
imarx,excepted_endpoints,362
imarx,exceptions,28
imarx,hold_slack_ns,0.080889
imarx,max_delays_ns,31.625
imarx,period_ns,11.625
imarx,power_mw,215.458
imarx,setup_slack_ns,0.391583
imarx,synth_cells,34918
imarx,timed_endpoints,23559
imarx,wire_length_um,3.59058e+06
imarx_partition,bench_cycles_per_cell,14
imarx_partition,cell_area_um2,592962
imarx_partition,core_area_um2,3.00638e+06
imarx_partition,die_area_um2,3.07893e+06
imarx_partition,excepted_endpoints,0
imarx_partition,exceptions,4
imarx_partition,hold_slack_ns,0.023504
imarx_partition,period_ns,11.625
imarx_partition,power_mw,41.8616
imarx_partition,setup_slack_ns,1.71861
imarx_partition,synth_cells,17152
imarx_partition,timed_endpoints,22728
imarx_partition,wire_length_um,1.73518e+06
