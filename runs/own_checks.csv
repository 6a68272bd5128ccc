# own_checks.csv, written by scripts/signoff.sh: check, result, seconds
check,result,seconds
manufacturability_imarx_partition,pass,12
manufacturability_imarx,pass,27
flat_timing,pass,477
clock_tree,pass,276
floorplan_measures_imarx_partition,pass,12
floorplan_measures_imarx,fail,60
pin_sides_imarx,pass,5
scan_enable_timing,fail,282
scan_shift,pass,139
xcheck,pass,16
reader_latency,pass,227
