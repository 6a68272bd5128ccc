# own_checks.csv, written by scripts/signoff.sh: check, result, seconds
check,result,seconds
manufacturability_imarx_partition,pass,4
manufacturability_imarx,fail,10
flat_timing,pass,200
clock_tree,pass,110
floorplan_measures_imarx_partition,pass,5
floorplan_measures_imarx,pass,20
scan_shift,pass,84
xcheck,pass,4
reader_latency,pass,67
