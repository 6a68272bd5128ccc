# own_checks.csv, written by scripts/signoff.sh: check, result, seconds
check,result,seconds
manufacturability_imarx_partition,fail,5
manufacturability_imarx,fail,12
flat_timing,pass,240
scan_shift,pass,87
xcheck,pass,5
reader_latency,pass,79
