# own_checks.csv, written by scripts/signoff.sh: check, result, seconds
check,result,seconds
manufacturability_imarx_partition,pass,8
manufacturability_imarx,pass,15
flat_timing,pass,318
clock_tree,pass,166
floorplan_measures_imarx_partition,pass,3
floorplan_measures_imarx,pass,9
scan_shift,pass,110
xcheck,pass,5
reader_latency,pass,92
