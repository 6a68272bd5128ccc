# own_checks.csv, written by scripts/signoff.sh: check, result, seconds
check,result,seconds
manufacturability_imarx_partition,fail,7
manufacturability_imarx,fail,13
flat_timing,fail,249
scan_shift,pass,92
xcheck,pass,4
reader_latency,pass,74
