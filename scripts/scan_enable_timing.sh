#!/bin/bash
# ============================================================================
# scan_enable_timing.sh
# Scan enable timing of both levels, corners and modes
# ============================================================================

set -u -o pipefail

top=build/signoff/imarx
partition=build/signoff/imarx_partition
out=build/checks/scan_enable
levels="imarx_partition imarx"
corners="slow fast"
modes="func shift"
max_delay=""
limit=1800

usage() {
    cat <<EOF
usage: scripts/scan_enable_timing.sh [--top DIR] [--partition DIR] [--out DIR] [--levels LIST]
                                     [--corners LIST] [--modes LIST] [--max-delay NS] [--timeout SECONDS]
  DIR is a sign-off output folder holding layout/final.v and parasitics/{slow,fast}_*.spef
  each level reads constraints/LEVEL_MODE.sdc, and imarx is timed flat with its four partitions
  --max-delay replaces the SDC's maximum input delay on scan_en
  defaults: --top $top --partition $partition --out $out --timeout $limit
EOF
    exit 2
}

while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || usage
    case $1 in
        --top)       top=$2 ;;
        --partition) partition=$2 ;;
        --out)       out=$2 ;;
        --levels)    levels=$2 ;;
        --corners)   corners=$2 ;;
        --modes)     modes=$2 ;;
        --max-delay) max_delay=$2 ;;
        --timeout)   limit=$2 ;;
        *)           usage ;;
    esac
    shift 2
done

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# Two sessions at a time with two threads each
run_session() {
    local level=$1 corner=$2 mode=$3
    local name=${level}_${corner}_$mode
    local top_spef partition_spef start=$SECONDS
    top_spef=$(ls "$top"/parasitics/"${corner}"_*.spef 2>/dev/null | head -n 1)
    partition_spef=$(ls "$partition"/parasitics/"${corner}"_*.spef 2>/dev/null | head -n 1)
    LEVEL=$level CORNER=$corner MODE=$mode SDC=constraints/${level}_$mode.sdc SCAN_EN_MAX_DELAY=$max_delay \
        TOP_NETLIST=$top/layout/final.v TOP_SPEF=${top_spef:-$top/parasitics/${corner}_*.spef} \
        PARTITION_NETLIST=$partition/layout/final.v \
        PARTITION_SPEF=${partition_spef:-$partition/parasitics/${corner}_*.spef} \
        timeout "$limit" sta -no_init -no_splash -exit -threads 2 scripts/scan_enable_timing.tcl > "$out/$name.log" 2>&1
    local status=$?
    echo "$status $((SECONDS - start))" > "$out/$name.status"
    echo "scan enable timing: $level $corner $mode, exit status $status, $((SECONDS - start)) s, log $out/$name.log"
}

mkdir -p "$out"
sessions=()
for level in $levels; do
    for corner in $corners; do
        for mode in $modes; do
            sessions+=("$level $corner $mode")
            rm -f "$out/${level}_${corner}_$mode".{log,status}
        done
    done
done
for session in "${sessions[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
        wait -n
    done
    run_session $session &
done
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set -f
reasons=()
rows=()
for session in "${sessions[@]}"; do
    set -- $session
    name=${1}_${2}_$3
    log=$out/$name.log
    status=$(cut -d' ' -f1 "$out/$name.status" 2>/dev/null)
    seconds=$(cut -d' ' -f2 "$out/$name.status" 2>/dev/null)
    verdict=$(grep -E '^scan enable timing (PASS|FAIL)' "$log" 2>/dev/null | tail -n 1)
    summary=$(grep '^summary ' "$log" 2>/dev/null | tail -n 1)
    if [ "${status:-x}" = 124 ]; then
        reasons+=("$session: time-out after $limit s")
    elif [ -z "$verdict" ]; then
        reasons+=("$session: no verdict, exit status ${status:-unknown}")
    elif [ "$verdict" != "scan enable timing PASS" ]; then
        reasons+=("$session: ${verdict#scan enable timing FAIL: }")
    elif [ "$status" != 0 ] || [ -z "$summary" ]; then
        reasons+=("$session: exit status $status after a pass")
    fi
    if [ -n "$summary" ]; then
        rows+=("${summary#summary } ${seconds:-?}")
    else
        rows+=("$session - - - - - FAIL ${seconds:-?}")
    fi
done

echo
echo "scan_en from its port to every shift enable pin (input delay and slack in ns)"
printf '%-16s %-6s %-6s %8s %8s %8s %10s %10s %-6s %8s\n' level corner mode "delay" setup hold endpoints \
    "enables" result seconds
for row in "${rows[@]}"; do
    set -- $row
    printf '%-16s %-6s %-6s %8s %8s %8s %10s %10s %-6s %8s\n' "$@"
done

echo
if [ ${#reasons[@]} -gt 0 ]; then
    echo "scan enable timing FAIL: $(printf '%s; ' "${reasons[@]}" | sed 's/; $//')"
    exit 1
fi
echo "scan enable timing PASS"
