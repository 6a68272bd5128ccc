#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Sign-off command and own checks on both levels
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# --own: the own checks alone, recorded beside the sign-off reports that
# build/signoff already holds
own_only=0
if [ "${1:-}" = "--own" ]; then
    own_only=1
fi
jobs=${SIGNOFF_JOBS:-8}
openroad_cmd=(openroad -exit -no_init -no_splash)
mkdir -p build/signoff/own
results=()

step() {
    local name=$1
    shift
    local log=build/signoff/own/$name.log
    local start=$SECONDS
    echo "---- $name: $*"
    if "$@" >"$log" 2>&1; then
        results+=("$name,pass,$((SECONDS - start))")
        echo "---- $name: pass ($((SECONDS - start)) s)"
    else
        results+=("$name,fail,$((SECONDS - start))")
        echo "---- $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 20 "$log"
    fi
}

# ----------------------------------------------------------------------------
# Sign-off command, partition first, since the top's levels check reads its run
# ----------------------------------------------------------------------------
if [ "$own_only" -eq 0 ]; then
    step signoff_imarx_partition signoff run signoff/imarx_partition.toml --record -j "$jobs" \
        --out build/signoff/imarx_partition
    step signoff_imarx signoff run signoff/imarx.toml --record -j "$jobs" --out build/signoff/imarx
fi

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
step manufacturability_imarx_partition env DESIGN=imarx_partition ODB=build/imarx_partition/final.odb \
    "${openroad_cmd[@]}" scripts/manufacturability.tcl
step manufacturability_imarx env DESIGN=imarx ODB=build/imarx/final.odb \
    "${openroad_cmd[@]}" scripts/manufacturability.tcl
step flat_timing scripts/flat_timing.sh
step clock_tree scripts/clock_tree.sh
step floorplan_measures_imarx_partition env DESIGN=imarx_partition \
    ODB=build/signoff/imarx_partition/layout/final.odb "${openroad_cmd[@]}" scripts/floorplan_measures.tcl
step floorplan_measures_imarx env DESIGN=imarx ODB=build/signoff/imarx/layout/final.odb \
    "${openroad_cmd[@]}" scripts/floorplan_measures.tcl
step scan_shift tests/scan/run.sh
step xcheck tests/xcheck/run.sh
step reader_latency tests/latency/run.sh

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
# The sign-off command records its own figures in runs/signoff.csv; the own
# checks' results go beside it.
{
    echo "# own_checks.csv, written by scripts/signoff.sh: check, result, seconds"
    echo "check,result,seconds"
    printf '%s\n' "${results[@]}" | grep -v '^signoff_'
} > runs/own_checks.csv

failed=$(printf '%s\n' "${results[@]}" | grep -c ',fail,')
echo "signoff: ${#results[@]} steps, $failed failed"
[ "$failed" -eq 0 ]
