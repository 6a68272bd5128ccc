# own_checks.csv, written by scripts/signoff.sh: check, result, seconds
check,result,seconds
manufacturability_imarx_partition,fail,6
manufacturability_imarx,fail,0
flat_timing,fail,1
scan_shift,fail,0
xcheck,pass,4
reader_latency,pass,72
