# own_checks.csv, written by scripts/signoff.sh: check, result, seconds
check,result,seconds
manufacturability_imarx_partition,pass,4
manufacturability_imarx,pass,11
flat_timing,pass,214
clock_tree,pass,121
floorplan_measures_imarx_partition,pass,2
floorplan_measures_imarx,pass,6
scan_shift,pass,81
xcheck,pass,4
reader_latency,pass,70
