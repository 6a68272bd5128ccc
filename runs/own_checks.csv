# own_checks.csv, written by scripts/signoff.sh: check, result, seconds
check,result,seconds
manufacturability_imarx_partition,pass,6
manufacturability_imarx,pass,13
flat_timing,pass,265
clock_tree,pass,148
floorplan_measures_imarx_partition,pass,7
floorplan_measures_imarx,pass,23
pin_sides_imarx,pass,3
scan_enable_timing,fail,156
scan_shift,pass,89
xcheck,pass,6
reader_latency,pass,123
