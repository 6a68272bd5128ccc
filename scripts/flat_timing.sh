#!/bin/bash
# ============================================================================
# flat_timing.sh
# Flat timing at both corners in both modes
# ============================================================================

set -u -o pipefail

top=build/signoff/imarx
partition=build/signoff/imarx_partition
out=build/checks/flat_timing
func_sdc=constraints/imarx_func.sdc
shift_sdc=constraints/imarx_shift.sdc

usage() {
    cat <<EOF
usage: scripts/flat_timing.sh [--top DIR] [--partition DIR] [--out DIR]
                              [--func-sdc FILE] [--shift-sdc FILE]
  DIR is a sign-off output folder holding layout/final.v and parasitics/{slow,fast}_*.spef
  (sign-off names each corner's SPEF after its corner, voltage and temperature)
  defaults: --top $top --partition $partition --out $out
EOF
    exit 2
}

while [ $# -gt 0 ]; do
    case $1 in
        --top)       top=$2; shift 2 ;;
        --partition) partition=$2; shift 2 ;;
        --out)       out=$2; shift 2 ;;
        --func-sdc)  func_sdc=$2; shift 2 ;;
        --shift-sdc) shift_sdc=$2; shift 2 ;;
        *)           usage ;;
    esac
done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# One corner a session, so each view keeps its own corner's clock arrival
mkdir -p "$out"
failed=0
rows=()
for corner in slow fast; do
    for mode in func shift; do
        sdc=$func_sdc
        [ "$mode" = shift ] && sdc=$shift_sdc
        log=$out/${corner}_$mode.log
        echo "flat timing: $corner $mode, log $log"
        top_spef=$(ls "$top"/parasitics/"${corner}"_*.spef 2>/dev/null | head -n 1)
        partition_spef=$(ls "$partition"/parasitics/"${corner}"_*.spef 2>/dev/null | head -n 1)
        CORNER=$corner MODE=$mode SDC=$sdc \
            TOP_NETLIST=$top/layout/final.v TOP_SPEF=${top_spef:-$top/parasitics/$corner.spef} \
            PARTITION_NETLIST=$partition/layout/final.v \
            PARTITION_SPEF=${partition_spef:-$partition/parasitics/$corner.spef} \
            timeout 1800 sta -no_init -no_splash -exit -threads 2 scripts/flat_timing.tcl > "$log" 2>&1
        status=$?
        summary=$(grep '^summary ' "$log" | tail -n 1)
        verdict=$(grep -E '^flat timing (PASS|FAIL)' "$log" | tail -n 1)
        if [ $status -ne 0 ] || [ -z "$summary" ] || [ "$verdict" != "flat timing PASS" ]; then
            failed=1
        fi
        reason=""
        [ "$verdict" = "flat timing PASS" ] || reason=${verdict#flat timing FAIL: }
        [ -n "$verdict" ] || reason="no verdict, exit status $status"
        if [ -n "$summary" ]; then
            rows+=("${summary#summary } $status $reason")
        else
            rows+=("$corner $mode - - - - - - - FAIL $status $reason")
        fi
    done
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
echo
echo "Flat timing of imarx with four partitions (slack in ns)"
printf '%-6s %-6s %10s %12s %10s %12s %15s %14s %11s %-6s\n' corner mode "setup WNS" "setup TNS" \
    "hold WNS" "hold TNS" "boundary setup" "boundary hold" unannotated result
for row in "${rows[@]}"; do
    set -- $row
    printf '%-6s %-6s %10s %12s %10s %12s %15s %14s %11s %-6s' "$1" "$2" "$3" "$4" "$5" "$6" "$7" "$8" "$9" "${10}"
    shift 11
    [ $# -gt 0 ] && printf ' %s' "$*"
    printf '\n'
done
if [ $failed -ne 0 ]; then
    echo "flat timing FAIL"
    exit 1
fi
echo "flat timing PASS"
