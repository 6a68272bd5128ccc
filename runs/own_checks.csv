# own_checks.csv, written by scripts/signoff.sh: check, result, seconds
check,result,seconds
manufacturability_imarx_partition,fail,5
manufacturability_imarx,fail,12
flat_timing,fail,228
scan_shift,pass,85
xcheck,pass,4
reader_latency,pass,78
