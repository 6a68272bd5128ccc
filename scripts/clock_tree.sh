#!/bin/bash
# ============================================================================
# clock_tree.sh
# Clock tree measures of both levels, corners and modes
# ============================================================================

set -u -o pipefail

top=build/signoff/imarx
partition=build/signoff/imarx_partition
out=build/checks/clock_tree
levels="imarx_partition imarx"
corners="slow fast"
modes="func shift"
sdc=""
limit=1800

usage() {
    cat <<EOF
usage: scripts/clock_tree.sh [--top DIR] [--partition DIR] [--out DIR] [--levels LIST]
                             [--corners LIST] [--modes LIST] [--sdc FILE] [--timeout SECONDS]
  DIR is a sign-off output folder holding layout/final.v and parasitics/{slow,fast}_*.spef
  each level reads constraints/LEVEL_MODE.sdc unless --sdc names one file for every session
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
        --sdc)       sdc=$2 ;;
        --timeout)   limit=$2 ;;
        *)           usage ;;
    esac
    shift 2
done

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# Two sessions at a time with two threads each; the top's take a minute or so
run_session() {
    local level=$1 corner=$2 mode=$3
    local name=${level}_${corner}_$mode
    local session_sdc=${sdc:-constraints/${level}_$mode.sdc}
    local top_spef partition_spef start=$SECONDS
    top_spef=$(ls "$top"/parasitics/"${corner}"_*.spef 2>/dev/null | head -n 1)
    partition_spef=$(ls "$partition"/parasitics/"${corner}"_*.spef 2>/dev/null | head -n 1)
    LEVEL=$level CORNER=$corner MODE=$mode SDC=$session_sdc SINKS=$out/${name}_sinks.txt \
        TOP_NETLIST=$top/layout/final.v TOP_SPEF=${top_spef:-$top/parasitics/${corner}_*.spef} \
        PARTITION_NETLIST=$partition/layout/final.v \
        PARTITION_SPEF=${partition_spef:-$partition/parasitics/${corner}_*.spef} \
        timeout "$limit" sta -no_init -no_splash -exit -threads 2 scripts/clock_tree.tcl > "$out/$name.log" 2>&1
    local status=$?
    echo "$status $((SECONDS - start))" > "$out/$name.status"
    echo "clock tree: $level $corner $mode, exit status $status, $((SECONDS - start)) s, log $out/$name.log"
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
# Register names hold brackets, so rows are split without globbing
set -f
failed=0
reasons=()
clock_rows=()
sram_rows=()
balance_rows=()
for session in "${sessions[@]}"; do
    set -- $session
    name=${1}_${2}_$3
    log=$out/$name.log
    status=$(cut -d' ' -f1 "$out/$name.status" 2>/dev/null)
    seconds=$(cut -d' ' -f2 "$out/$name.status" 2>/dev/null)
    verdict=$(grep -E '^clock tree (PASS|FAIL)' "$log" 2>/dev/null | tail -n 1)
    if [ "${status:-x}" = 124 ]; then
        reasons+=("$session: time-out after $limit s")
    elif [ -z "$verdict" ]; then
        reasons+=("$session: no verdict, exit status ${status:-unknown}")
    elif [ "$verdict" != "clock tree PASS" ]; then
        reasons+=("$session: ${verdict#clock tree FAIL: }")
    elif [ "$status" != 0 ]; then
        reasons+=("$session: exit status $status after a pass")
    fi
    while read -r tag kind rest; do
        clock_rows+=("$rest ${seconds:-?}")
    done < <(grep '^row clock ' "$log" 2>/dev/null)
    grep -q '^row clock ' "$log" 2>/dev/null || clock_rows+=("$session - - - - - - - ${seconds:-?}")
    while read -r tag kind rest; do
        balance_rows+=("$rest")
    done < <(grep '^row balance ' "$log" 2>/dev/null)
    # Worst margin of the session, with the range over its SRAMs
    srams=$(grep '^row sram ' "$log" 2>/dev/null | cut -d' ' -f2-)
    if [ -n "$srams" ]; then
        set -- $(sort -g -k 8 <<< "$srams" | head -n 1)
        count=$(wc -l <<< "$srams")
        highest=$(sort -g -k 8 <<< "$srams" | tail -n 1 | cut -d' ' -f8)
        derated=$(sort -g -k 9 <<< "$srams" | head -n 1 | cut -d' ' -f9)
        sram_rows+=("$2 $3 $4 $count $8 $highest $derated $5 ${11}")
    else
        sram_rows+=("$session - - - - - -")
    fi
done
[ ${#reasons[@]} -eq 0 ] || failed=1

echo
echo "Clock sinks and arrival of the rising source edge (ns, midway between early and late)"
printf '%-16s %-6s %-6s %-9s %-10s %7s %8s %8s %8s %8s %8s\n' level corner mode clock sinks count \
    min max mean skew seconds
for row in "${clock_rows[@]}"; do
    set -- $row
    printf '%-16s %-6s %-6s %-9s %-10s %7s %8s %8s %8s %8s %8s\n' "$@"
done

echo
echo "SRAM clock against its earliest capture register (ns, worst SRAM of each session)"
printf '%-16s %-6s %-6s %5s %8s %8s %8s  %s\n' level corner mode SRAMs worst best derated \
    "worst SRAM clock pin, earliest capture register"
for row in "${sram_rows[@]}"; do
    set -- $row
    printf '%-16s %-6s %-6s %5s %8s %8s %8s  %s %s\n' "$1" "$2" "$3" "$4" "$5" "$6" "$7" "${8:-}" "${9:-}"
done

if [ ${#balance_rows[@]} -gt 0 ]; then
    echo
    echo "Partition registers against the top's own registers on core_clk (mean arrival, ns)"
    printf '%-16s %-6s %-6s %-14s %9s %8s %8s\n' level corner mode partition registers mean "to top"
    for row in "${balance_rows[@]}"; do
        set -- $row
        printf '%-16s %-6s %-6s %-14s %9s %8s %8s\n' "$@"
    done
fi

echo
if [ $failed -ne 0 ]; then
    echo "clock tree FAIL: $(printf '%s; ' "${reasons[@]}" | sed 's/; $//')"
    exit 1
fi
echo "clock tree PASS"
