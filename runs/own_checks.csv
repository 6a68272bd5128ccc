# own_checks.csv, written by scripts/signoff.sh: check, result, seconds
check,result,seconds
manufacturability_imarx_partition,fail,6
manufacturability_imarx,fail,12
flat_timing,pass,233
clock_tree,pass,136
floorplan_measures_imarx_partition,pass,2
floorplan_measures_imarx,pass,6
scan_shift,pass,98
xcheck,pass,5
reader_latency,pass,85
