# own_checks.csv, written by scripts/signoff.sh: check, result, seconds
check,result,seconds
manufacturability_imarx_partition,pass,5
manufacturability_imarx,pass,11
flat_timing,pass,210
clock_tree,pass,111
floorplan_measures_imarx_partition,pass,6
floorplan_measures_imarx,pass,19
scan_shift,pass,84
xcheck,pass,4
reader_latency,pass,74
