# own_checks.csv, written by scripts/signoff.sh: check, result, seconds
check,result,seconds
manufacturability_imarx_partition,fail,10
manufacturability_imarx,fail,14
flat_timing,fail,262
scan_shift,pass,102
xcheck,pass,4
reader_latency,pass,76
