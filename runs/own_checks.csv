# own_checks.csv, written by scripts/signoff.sh: check, result, seconds
check,result,seconds
manufacturability_imarx_partition,pass,8
manufacturability_imarx,fail,14
flat_timing,pass,324
clock_tree,pass,172
floorplan_measures_imarx_partition,pass,2
floorplan_measures_imarx,pass,12
scan_shift,pass,129
xcheck,pass,6
reader_latency,pass,100
