# own_checks.csv, written by scripts/signoff.sh: check, result, seconds
check,result,seconds
manufacturability_imarx_partition,fail,7
manufacturability_imarx,fail,0
flat_timing,fail,0
scan_shift,fail,0
xcheck,pass,7
reader_latency,pass,85
