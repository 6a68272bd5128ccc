# own_checks.csv, written by scripts/signoff.sh: check, result, seconds
check,result,seconds
manufacturability_imarx_partition,pass,5
manufacturability_imarx,pass,10
flat_timing,pass,209
clock_tree,pass,111
floorplan_measures_imarx_partition,pass,5
floorplan_measures_imarx,pass,19
scan_shift,pass,67
xcheck,pass,5
reader_latency,pass,65
