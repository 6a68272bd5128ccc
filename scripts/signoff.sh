#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Sign-off command and own checks on both levels
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Modes:
#   (none)        both levels' sign-off runs, partition first, then the own
#                 checks
#   --level NAME  one level's sign-off run alone; its result is kept in
#                 build/signoff/own/signoff_NAME.result, so that make can run
#                 the partition's run beside the top's build (make -j 2)
#   --finish      the own checks, then the verdict over the level results
#                 that --level left
#   --own         the own checks alone, recorded beside the sign-off reports
#                 that build/signoff already holds
#   --release     both levels' sign-off runs with the release bars (signoff
#                 run --release: every check, nothing open, the extra benches
#                 not counted, figures compared with runs/signoff.csv), after
#                 the recorded runs have been committed; nothing is recorded,
#                 and the reports go to build/signoff/release/NAME
mode=all
level=""
case "${1:-}" in
    "") ;;
    --own) mode=own ;;
    --finish) mode=finish ;;
    --release) mode=release ;;
    --level)
        mode=level
        level=${2:?--level needs a design name}
        [ -f "signoff/$level.toml" ] || { echo "signoff.sh: no signoff/$level.toml" >&2; exit 2; }
        ;;
    *) echo "signoff.sh: unknown argument $1" >&2; exit 2 ;;
esac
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

# One level's sign-off run; its result line goes to a file of its own.  A
# failing run stops nothing here: the verdict over every step comes at the
# end (--finish or the whole run).
level_run() {
    local name=$1
    rm -f "build/signoff/own/signoff_$name.result"
    step "signoff_$name" signoff run "signoff/$name.toml" --record -j "$jobs" --out "build/signoff/$name"
    printf '%s\n' "${results[-1]}" > "build/signoff/own/signoff_$name.result"
}

if [ "$mode" = level ]; then
    level_run "$level"
    exit 0
fi

# A release compares its figures with the committed record, so it writes
# none.  Both levels run side by side, each into a folder of its own, so that
# the recorded runs' reports stay; the top's levels check reads the
# partition's recorded run in build/signoff/imarx_partition.
if [ "$mode" = release ]; then
    mkdir -p build/signoff/release
    for name in imarx_partition imarx; do
        rm -f "build/signoff/own/release_$name.result"
        (
            step "release_$name" signoff run "signoff/$name.toml" --release -j "$jobs" \
                --out "build/signoff/release/$name"
            printf '%s\n' "${results[-1]}" > "build/signoff/own/release_$name.result"
        ) &
    done
    wait
    for name in imarx_partition imarx; do
        file=build/signoff/own/release_$name.result
        if [ -f "$file" ]; then
            results+=("$(cat "$file")")
        else
            echo "---- release_$name: FAIL, no result in $file"
            results+=("release_$name,fail,0")
        fi
    done
    printf '%s\n' "${results[@]}"
    failed=$(printf '%s\n' "${results[@]}" | grep -c ',fail,')
    echo "release: ${#results[@]} levels, $failed failed"
    [ "$failed" -eq 0 ]
    exit
fi

# ----------------------------------------------------------------------------
# Sign-off command, partition first, since the top's levels check reads its run
# ----------------------------------------------------------------------------
if [ "$mode" = all ]; then
    level_run imarx_partition
    level_run imarx
    results=()
fi
if [ "$mode" = all ] || [ "$mode" = finish ]; then
    for name in imarx_partition imarx; do
        file=build/signoff/own/signoff_$name.result
        if [ -f "$file" ]; then
            results+=("$(cat "$file")")
        else
            # A level whose run left no result counts as failed
            echo "---- signoff_$name: FAIL, no result in $file"
            results+=("signoff_$name,fail,0")
        fi
    done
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
step pin_sides_imarx env ODB=build/signoff/imarx/layout/final.odb "${openroad_cmd[@]}" scripts/pin_sides.tcl
step scan_enable_timing scripts/scan_enable_timing.sh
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
