# own_checks.csv, written by scripts/signoff.sh: check, result, seconds
check,result,seconds
manufacturability_imarx_partition,pass,5
manufacturability_imarx,pass,11
flat_timing,fail,257
clock_tree,fail,133
floorplan_measures_imarx_partition,pass,2
floorplan_measures_imarx,pass,7
scan_shift,fail,4
xcheck,pass,4
reader_latency,pass,85
