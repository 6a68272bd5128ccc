# own_checks.csv, written by scripts/signoff.sh: check, result, seconds
check,result,seconds
manufacturability_imarx_partition,pass,5
manufacturability_imarx,pass,11
flat_timing,pass,196
clock_tree,pass,106
floorplan_measures_imarx_partition,pass,2
floorplan_measures_imarx,pass,5
scan_shift,pass,68
xcheck,pass,5
reader_latency,pass,65
